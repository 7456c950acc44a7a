# Copy of a placed database with one pin moved by one track, for the floorplan
# check's fault run

read_db $::env(MOVE_DB)
set block [ord::get_db_block]
set bterm [$block findBTerm $::env(MOVE_PIN)]
set old [lindex [$bterm getBPins] 0]
set box [lindex [$old getBoxes] 0]
set layer [$box getTechLayer]
set step [$layer getPitch]
set corners [list [expr {[$box xMin] + $step}] [$box yMin] [expr {[$box xMax] + $step}] [$box yMax]]
odb::dbBPin_destroy $old
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer {*}$corners
$pin setPlacementStatus PLACED
write_db $::env(MOVE_OUT)
