source [file join [file dirname [info script]] .. .. .. flow settings setup.tcl]
source [file join [file dirname [info script]] .. .. .. flow settings floorplan.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CASE_DEF)
set block [[[ord::get_db] getChip] getBlock]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# TURNED MACRO
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $range_macro} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation [$box xMin] [$box yMin]
    break
  }
}

# LOOKUP PIN AT THE EAST END
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm lk0_req_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set x [expr {[$die xMax] - 20 * $dbu}]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]

# POWER ON A RESERVED TRACK
set track [expr {round(($reserved_track_offset + 100 * $reserved_track_pitch * $reserved_every) * $dbu)}]
set swire [lindex [[$block findNet VDD] getSWires] 0]
set m7 [$tech findLayer $reserved_layer]
odb::dbSBox_create $swire $m7 [expr {$track - 16}] [expr {50 * $dbu}] [expr {$track + 16}] [expr {60 * $dbu}] STRIPE
odb::dbSBox_create $swire [$tech findVia VIA67] [expr {$track + round(200 * $reserved_track_pitch * $reserved_every * $dbu)}] [expr {80 * $dbu}] STRIPE

write_def $::env(CASE_OUT)
