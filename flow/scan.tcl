# SWAP
# Every register becomes its scan twin. Scan enable goes to every SE now,
# and the chains are stitched once the registers have places.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set enable [scan_port_net scan_en]
  set swapped 0
  foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $::scan_swap $name]} continue
    set scan [odb::dbInst_create [block] [$db findMaster [dict get $::scan_swap $name]] "[$inst getName]_scan"]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL" && $net ne ""} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable
    set original [$inst getName]
    odb::dbInst_destroy $inst
    $scan rename $original
    incr swapped
  }
  global_connect
  puts "Scan: $swapped registers swapped"
}

proc scan_port_net {name} {
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

# CLOCK OF A REGISTER
# Follows the clock pin back through gates and buffers to its port.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; break }
    }
    if {$driver eq ""} { return "" }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} { set input $iterm; break }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
}

# STITCH
proc stitch_scan_chains {chains ring_chain band sync_pattern report} {
  set core {}
  set ring {}
  foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set entry [list [expr {int($y / [to_dbu $band])}] $x $y $inst]
    if {[clock_port $inst] eq "ring_clk"} { lappend ring $entry } else { lappend core $entry }
  }

  set ordered {}
  foreach entry [lsort -integer -index 0 $core] { dict lappend rows [lindex $entry 0] $entry }
  dict for {row entries} $rows {
    set order [expr {$row % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $order -index 1 $entries] { lappend ordered [lindex $entry 3] }
  }
  set ring_ordered [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $ring]] { lindex $entry 3 }]

  set groups {}
  set core_chains [expr {$chains - 1}]
  set total [llength $ordered]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set from [expr {$chain * $total / $core_chains}]
    set to [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend groups [lrange $ordered $from $to]
  }
  lappend groups $ring_ordered

  set out [open $report w]
  set chain 0
  foreach members $groups {
    set members [end_off_synchronizer $members $sync_pattern]
    set previous [scan_port_net "scan_in\[$chain\]"]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
      puts $out "$chain [$inst getName]"
    }
    set port [[block] findBTerm "scan_out\[$chain\]"]
    release_port $port
    $port connect $previous
    puts "Scan: chain $chain holds [llength $members] registers"
    incr chain
  }
  close $out
}

# A chain must not end on a synchronizer's first stage, whose output may
# feed only the second stage.
proc end_off_synchronizer {members pattern} {
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $pattern [[lindex $members $index] getName]]} break
  }
  if {$index < 0} { error "scan chain of synchronizer stages only" }
  if {$index == $last} { return $members }
  set keep [lindex $members $index]
  return [concat [lreplace $members $index $index] [list $keep]]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The port was tied low in the RTL; its tie cell goes.
proc release_port {port} {
  set net [$port getNet]
  $port disconnect
  if {$net eq "NULL" || $net eq ""} return
  if {[llength [$net getBTerms]] > 0} return
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads > 0} return
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  odb::dbNet_destroy $net
}

# RESTITCH BY CLOCK LEAF
# After the tree stands, each chain keeps its registers but visits them leaf
# net by leaf net. Neighbours in a chain then share a clock buffer, so the
# shift paths need hold cells only where the chain changes leaf. A chain's
# first and last registers are port registers of scan_in and scan_out, so
# the chain starts and ends on the leaves whose arrival lies nearest their
# clock's mean.
proc leaf_offset {group means registers} {
  set name [timer_name [lindex $group 0]]
  if {![dict exists $registers $name]} { error "no clock arrival at [[lindex $group 0] getName]" }
  lassign [dict get $registers $name] clock time
  return [expr {abs($time - [dict get $means $clock])}]
}

# Leaves under one tap, and taps under one trunk buffer, follow each other,
# so a shift path between leaves mostly shares the clock down to a tap.
proc group_leaves_by_trunk {leaves} {
  set keyed {}
  dict for {leaf group} $leaves {
    set key {}
    set net [[[lindex $group 0] findITerm CLK] getNet]
    for {set level 0} {$level < 3} {incr level} {
      set driver [clock_driver $net]
      if {$driver eq ""} break
      set input [[$driver getInst] findITerm [expr {[string match ICG* [[[$driver getInst] getMaster] getName]] ? "CLK" : "A"}]]
      if {$input eq "NULL" || $input eq ""} break
      set net [$input getNet]
      if {$net eq "NULL" || $net eq ""} break
      set key [linsert $key 0 [$net getName]]
    }
    dict set keyed $leaf $key
  }
  set order {}
  foreach leaf [dict keys $leaves] {
    set key [dict get $keyed $leaf]
    for {set depth 1} {$depth <= [llength $key]} {incr depth} {
      set prefix [lrange $key 0 $depth-1]
      if {![dict exists $order $prefix]} { dict set order $prefix [dict size $order] }
    }
  }
  set scored {}
  foreach leaf [dict keys $leaves] {
    set key [dict get $keyed $leaf]
    set rank {}
    for {set depth 1} {$depth <= [llength $key]} {incr depth} { lappend rank [dict get $order [lrange $key 0 $depth-1]] }
    lappend scored [list $leaf $rank]
  }
  set sorted {}
  foreach entry [lsort -command compare_ranks $scored] {
    dict set sorted [lindex $entry 0] [dict get $leaves [lindex $entry 0]]
  }
  return $sorted
}

proc compare_ranks {a b} {
  foreach x [lindex $a 1] y [lindex $b 1] {
    if {$x eq "" || $y eq ""} { return [expr {$x eq "" ? -1 : 1}] }
    if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
  }
  return 0
}

proc order_leaves {leaves means registers} {
  if {[info exists ::clock_trunk] && $::clock_trunk} { set leaves [group_leaves_by_trunk $leaves] }
  set scored {}
  dict for {leaf group} $leaves { lappend scored [list $leaf [leaf_offset $group $means $registers]] }
  set scored [lsort -real -index 1 $scored]
  set first [lindex $scored 0 0]
  set last [lindex $scored 1 0]
  set ordered [dict get $leaves $first]
  dict for {leaf group} $leaves {
    if {$leaf ne $first && $leaf ne $last} { lappend ordered {*}$group }
  }
  if {$last ne ""} { lappend ordered {*}[dict get $leaves $last] }
  return $ordered
}

proc restitch_by_clock_leaf {placed_chains chain_file} {
  set channel [open $placed_chains]
  set chains {}
  while {[gets $channel line] >= 0} {
    if {[scan $line "%d %s" chain name] != 2} { error "unreadable chain line: $line" }
    set inst [[block] findInst $name]
    if {$inst eq "NULL" || $inst eq ""} { error "chain register $name not found" }
    dict lappend chains $chain $inst
  }
  close $channel

  lassign [register_arrivals] means registers
  set out [open $chain_file w]
  set changes 0
  dict for {chain members} $chains {
    set leaves {}
    foreach inst $members { dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst }
    set ordered [order_leaves $leaves $means $registers]
    set ordered [end_off_synchronizer $ordered $::scan_sync_pattern]
    incr changes [expr {[dict size $leaves] - 1}]

    set previous [scan_port_net "scan_in\[$chain\]"]
    foreach inst $ordered {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
      puts $out "$chain [$inst getName]"
    }
    set port [[block] findBTerm "scan_out\[$chain\]"]
    $port disconnect
    buffer_to_port $port $previous
  }
  close $out
  remove_unloaded_buffers
  global_connect
  puts "Scan: chains restitched by clock leaf, $changes leaf changes"
}

# Each scan output gets a buffer of its own beside its pin, so that no
# register drives a port directly.
proc buffer_to_port {port net} {
  set name [string map {[ _ ] {}} [$port getName]]
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::port_buffer] "${name}_buffer"]
  set out [odb::dbNet_create [block] "${name}_buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $port connect $out
  set box [$port getBBox]
  set core [[block] getCoreArea]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Buffers that fed a scan input alone are left without loads.
proc remove_unloaded_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[block] getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && $net ne ""} {
        if {[llength [$net getBTerms]] > 0} continue
        if {[llength [$net getITerms]] > 1} continue
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
  puts "Scan: $removed unloaded buffers removed"
}
