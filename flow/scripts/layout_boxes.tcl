set result_dir $::env(RESULT_DIR)
read_db $result_dir/$::env(IMAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $result_dir/reports

# one line a placed instance: group, x0, y0, x1, y1 in um
set boxes [open $result_dir/reports/[file rootname $::env(IMAGE_ODB)]_boxes.tsv w]
set die [$block getDieArea]
puts $boxes [format "die\t%.2f\t%.2f\t%.2f\t%.2f" 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  if {[[$inst getMaster] isFiller]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set group macro
  } else {
    set group [lindex [split [$inst getName] /] 0]
    if {$group eq [$inst getName]} { set group top }
  }
  puts $boxes [format "%s\t%.2f\t%.2f\t%.2f\t%.2f" $group \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $boxes
