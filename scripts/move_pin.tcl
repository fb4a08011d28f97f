# Copy of a block with one pin moved

set database $::env(MOVE_DB)
set output $::env(MOVE_OUT)
set pin_name [expr {[info exists ::env(MOVE_PIN)] ? $::env(MOVE_PIN) : "cand_data\[0\]"}]
set shift [expr {[info exists ::env(MOVE_BY)] ? $::env(MOVE_BY) : 2.88}]

read_db $database
set block [ord::get_db_block]
set bterm [$block findBTerm $pin_name]
if {$bterm eq "NULL"} {
  puts "move pin: no pin $pin_name in $database"
  exit 2
}

# Shift every shape of the pin along x, past its neighbour
set distance [expr {round($shift * [$block getDbUnitsPerMicron])}]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBox_destroy $box
    lassign $corners x1 y1 x2 y2
    odb::dbBox_create $bpin $layer [expr {$x1 + $distance}] $y1 [expr {$x2 + $distance}] $y2
    puts "move pin: $pin_name on [$layer getName] from x $x1 to [expr {$x1 + $distance}]"
  }
}

file mkdir [file dirname $output]
write_db $output
puts "move pin: wrote $output"
