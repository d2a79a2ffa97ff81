source [file join [file dirname [info script]] .. .. .. flow settings setup.tcl]
source [file join [file dirname [info script]] .. .. .. flow settings floorplan.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CASE_DEF)
set db [ord::get_db]
set block [[$db getChip] getBlock]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

switch $::env(CASE) {
  slvt {
    # SLVT PAST THE CAP
    # LVT cells take their SLVT twins until two fifths of the cells are SLVT.
    set lvt {}
    set total 0
    set slvt 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} continue
      incr total
      if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
      if {[string match *_ASAP7_75t_L [$master getName]]} { lappend lvt $inst }
    }
    set wanted [expr {int(ceil(0.4 * $total)) - $slvt}]
    set swapped 0
    foreach inst $lvt {
      if {$swapped >= $wanted} break
      set twin [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
    }
    puts "swapped $swapped of $total cells to SLVT"
  }

  tracks {
    # SIGNAL WIRES ON A RESERVED TRACK AND ON M8
    # A signal net gets a stretch of M7 centred on the reserved track in the
    # middle of the outline, and a stretch of M8 beside it.
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} break
    }
    set period [expr {round($reserved_track_pitch * $reserved_every * $dbu)}]
    set x [expr {round($reserved_track_offset * $dbu) + ([$die xMax] / 2 / $period) * $period}]
    set y [expr {[$die yMax] / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath [$tech findLayer $reserved_layer] ROUTED
    $encoder addPoint $x $y
    $encoder addPoint $x [expr {$y + 5 * $dbu}]
    $encoder newPath [$tech findLayer M8] ROUTED
    $encoder addPoint [expr {$x + 2 * $dbu}] $y
    $encoder addPoint [expr {$x + 7 * $dbu}] $y
    $encoder end
    puts "net [$net getName] wired on $reserved_layer at x [expr {double($x) / $dbu}] um and on M8"
  }

  outline {
    # DIE TEN PERCENT WIDER
    # The die and the rows that reach the east edge of the core grow by a
    # tenth of the die width, and the macros stay where they are.
    set wider [expr {([$die xMax] - [$die xMin]) / 10}]
    set core_east [[$block getCoreArea] xMax]
    foreach row [$block getRows] {
      if {[[$row getBBox] xMax] < $core_east} continue
      set site [$row getSite]
      lassign [$row getOrigin] x y
      set name [$row getName]
      set orient [$row getOrient]
      set direction [$row getDirection]
      set count [expr {[$row getSiteCount] + $wider / [$site getWidth]}]
      set spacing [$row getSpacing]
      odb::dbRow_destroy $row
      odb::dbRow_create $block $name $site $x $y $orient $direction $count $spacing
    }
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $wider}] [$die yMax]]
    puts "die widened by [expr {double($wider) / $dbu}] um"
  }

  clock {
    # RING CLOCK CUT AT ITS PORT
    # The port stays, on a net of its own that reaches nothing.
    set port [$block findBTerm ring_clk]
    $port disconnect
    $port connect [odb::dbNet_create $block ring_clk_open]
    puts "ring_clk port cut from its tree"
  }

  default { error "unknown case $::env(CASE)" }
}

write_def $::env(CASE_OUT)
