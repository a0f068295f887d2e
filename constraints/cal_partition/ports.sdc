# drive and load at the partition edge
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc partition_inputs {ports outside latest} {
  set_input_delay {*}$outside -max $latest $ports
  set_input_delay {*}$outside -min 0.0 $ports
}

proc partition_outputs {ports outside latest} {
  set_output_delay {*}$outside -max $latest $ports
  set_output_delay {*}$outside -min 0.0 $ports
}

# filterbank lane
partition_inputs [get_ports {vec_data[*] vec_valid vec_sof}] $outside $input_latest

# weight beats
partition_outputs [get_ports {wt_valid wt_data[*] wt_tag[*] wt_last}] $outside $output_latest
partition_inputs [get_ports wt_ready] $outside $input_latest

# register bus
partition_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}] $outside $input_latest
partition_outputs [get_ports {csr_ack csr_rdata[*]}] $outside $output_latest

# memory self-test
partition_inputs [get_ports bist_start] $outside $input_latest
partition_outputs [get_ports {bist_done bist_fail[*] bist_fail_addr[*]}] $outside $output_latest

# reset, released by a register in the top
partition_inputs [get_ports rst_n] $outside $input_latest

# scan
partition_inputs [get_ports {test_mode scan_en scan_in[*]}] $outside $input_latest
partition_outputs [get_ports {scan_out[*]}] $outside $output_latest
