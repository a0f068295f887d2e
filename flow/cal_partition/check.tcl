source flow/scripts/kit.tcl
set result_dir $::env(RESULT_DIR)
read_kit_libraries
read_db $result_dir/5_3_place.odb
read_sdc constraints/cal_partition/flow.sdc

# constraints: every endpoint constrained, every register clocked, no loop
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
puts "check_setup done"
