source flow/scripts/kit.tcl
set result_dir $::env(RESULT_DIR)
open_stage $result_dir/3_floorplan.odb constraints/cal_partition/flow.sdc

# supplies; the SRAMs' array supply joins VDD
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails, fed from TopMetal1 straps that are also the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -spacing 5.0 -pitch 61.56 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM supply pins run upright on Metal4; Metal5 straps cross them and meet the TopMetal1 straps
define_pdn_grid -name sram -macro -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} \
  -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 10.08 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $result_dir/4_pdn.odb
