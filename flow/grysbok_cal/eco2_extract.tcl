# Top ECO, second round, first session: the first round's route extracted as sign-off extracts it, and the
# pins of every signal net written down, so that the round's last session knows which nets its edits touched.
# Extraction drops the router's patches from the wires, so this session writes no database.
source flow/grysbok_cal/top.tcl
source flow/scripts/eco.tcl
set result_dir $::env(RESULT_DIR)
open_top_stage $result_dir/7_eco.odb 1
set file [open $result_dir/7_eco2_nets.txt w]
puts $file [net_signatures]
close $file
extract_corners $result_dir/7_eco2_before
