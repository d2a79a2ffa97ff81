set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings setup.tcl]
source [file join $script_dir .. flow settings floorplan.tcl]

proc give_up {message} {
  puts "FAIL read: $message"
  exit 2
}
foreach name {TRIAL_LEF TRIAL_OUT} {
  if {![info exists ::env($name)]} { give_up "$name is not set" }
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# STAND-IN TOP
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
if {[catch {read_lef $::env(TRIAL_LEF)} message]} { give_up $message }
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster ptw]
if {$master eq "NULL" || $master eq ""} { give_up "$::env(TRIAL_LEF) has no macro ptw" }
set chip [odb::dbChip_create $db $tech ptw_trial]
set block [odb::dbBlock_create $chip ptw_trial]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

# Two copies, in the two orientations that the abstract allows, each on a
# whole period of the reserved tracks from the top's origin, so that its
# reserved tracks fall on the top's. The margin keeps the links' pins clear
# of the copies.
set period [expr {round($reserved_track_pitch * $reserved_every * $dbu)}]
set offset [expr {round($reserved_track_offset * $dbu)}]
set margin [expr {20 * $period}]
set width [$master getWidth]
set height [$master getHeight]
set step [expr {(($width + $margin) / $period + 1) * $period}]
set copies {}
set x $margin
foreach orient {R0 MX} {
  set inst [odb::dbInst_create $block $master u_$orient]
  $inst setOrient $orient
  $inst setLocation $x $margin
  $inst setPlacementStatus FIRM
  lappend copies $inst $x
  incr x $step
}
set die_width [expr {$x - $step + $width + $margin}]
set die_height [expr {$height + 2 * $margin}]
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
source [file join $platform_dir openRoad make_tracks.tcl]
set gcells [odb::dbGCellGrid_create $block]
set gcell [expr {5 * $period}]
$gcells addGridPatternX 0 [expr {$die_width / $gcell + 1}] $gcell
$gcells addGridPatternY 0 [expr {$die_height / $gcell + 1}] $gcell

# MESH LINKS
# One net on each reserved track of each copy, from a pin on the south edge
# of the top to one on its north edge.
set reserved [$tech findLayer $reserved_layer]
set half [expr {[$reserved getWidth] / 2}]
set pin_length [expr {4 * $half}]
set links {}
foreach {inst left} $copies {
  for {set track [expr {$left + $offset}]} {$track + $half <= $left + $width} {incr track $period} {
    set net [odb::dbNet_create $block link_[llength $links]]
    foreach {side y0 y1} [list south 0 $pin_length north [expr {$die_height - $pin_length}] $die_height] {
      set bterm [odb::dbBTerm_create $net [$net getName]_$side]
      $bterm setIoType [expr {$side eq "south" ? "INPUT" : "OUTPUT"}]
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $reserved [expr {$track - $half}] $y0 [expr {$track + $half}] $y1
      $bpin setPlacementStatus FIRM
    }
    lappend links [list $net $track]
  }
}
puts "Trial route: [llength $links] mesh links over [expr {[llength $copies] / 2}] copies, die [um $die_width] x [um $die_height] um"

# WIRES AND RULE CHECK
# Each link is one straight wire of the layer's width along its track, and
# the router's rule check judges the wires against the copies' abstracts.
foreach link $links {
  lassign $link net track
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $reserved ROUTED
  $encoder addPoint $track $half
  $encoder addPoint $track [expr {$die_height - $half}]
  $encoder end
}
set drc_report [file join $::env(TRIAL_OUT) trial_route_drc.rpt]
file delete $drc_report
drt::check_drc -output_file $drc_report

# VERDICTS
set failures 0
proc verdict {name faults detail} {
  set lines [lmap fault [lrange $faults 0 7] { string cat "\n  " $fault }]
  if {[llength $faults] > 8} { lappend lines "\n  ..." }
  puts "[expr {[llength $faults] ? "FAIL" : "PASS"}] $name: [llength $faults] $detail[join $lines {}]"
  if {[llength $faults]} { incr ::failures }
}

# Each marker is listed with its rule, its copy or net and its place.
set markers {}
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set text [read $channel]
  close $channel
  foreach {- rule sources box} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
    lappend markers "$rule, $sources, $box"
  }
} else {
  lappend markers "no report [file tail $drc_report]"
}
verdict router_drc $markers "router DRC markers over [llength $links] straight links"

if {$failures} {
  puts "handoff_trial_route: $failures checks failed"
  exit 1
}
puts "handoff_trial_route: all checks passed"
