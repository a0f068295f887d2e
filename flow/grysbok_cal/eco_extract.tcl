# Top ECO, first session: the routed top extracted as sign-off extracts it, at the slow and fast corners.
# Extraction drops the router's patches from the wires, so this session writes nothing but the SPEF.
source flow/grysbok_cal/top.tcl
source flow/scripts/eco.tcl
set result_dir $::env(RESULT_DIR)
open_top_stage $result_dir/7_route.odb 1
extract_corners $result_dir/7_eco_before
