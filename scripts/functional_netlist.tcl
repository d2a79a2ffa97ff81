source [file join [file dirname [info script]] .. flow settings setup.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_def $::env(NETLIST_DEF)

# The scan outputs have no counterpart in the RTL.
set block [[[ord::get_db] getChip] getBlock]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
# CLOCK GATE COPIES
# The clock trunk copies a clock gate for each compact group of its
# registers (<gate>_copyN), on the same enable and test nets and clocked
# from another tap. Later steps may buffer those nets, with buffers or pairs
# of inverters, and may copy the logic that drives them to share out its
# load. The RTL has one gate, so each copy's registers go back onto the
# original's output once the copy's clock, enable and test inputs are shown
# to be the same signals as the original's: through buffers and inverters of
# the same parity, to the same port or register, or to cells of the same
# function whose inputs are the same signals in turn. Anything else stops
# the script.
set buffer_masters {BUF* HB*}
set inverter_masters {INV*}
proc master_in {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [[$inst getMaster] getName]]} { return 1 }
  }
  return 0
}

# The function of a library cell: its name without the drive strength.
proc cell_function {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+?)x(p?[0-9]+)[a-z]*(p[0-9]+)?_ASAP7} $name -> function]} { return "" }
  return $function
}

# The port or output pin that drives a net through buffers and inverters,
# with the parity of the inversions on the way.
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] [expr {$inversions % 2}]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[master_in $inst $::inverter_masters]} {
      incr inversions
    } elseif {![master_in $inst $::buffer_masters]} {
      return [list pin $driver [expr {$inversions % 2}]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Two nets carry the same signal, by structure alone.
proc same_structure {a b depth} {
  set from_a [source_of $a]
  set from_b [source_of $b]
  if {$from_a eq "" || $from_b eq ""} { return 0 }
  lassign $from_a kind_a where_a parity_a
  lassign $from_b kind_b where_b parity_b
  if {$parity_a != $parity_b || $kind_a ne $kind_b} { return 0 }
  if {$kind_a eq "port"} { return [expr {$where_a eq $where_b}] }
  set inst_a [$where_a getInst]
  set inst_b [$where_b getInst]
  if {$inst_a eq $inst_b} { return [expr {[[$where_a getMTerm] getName] eq [[$where_b getMTerm] getName]}] }
  # Distinct registers or macros are never taken for one another.
  if {$depth <= 0 || [[$inst_a getMaster] isSequential] || [[$inst_a getMaster] isBlock]} { return 0 }
  set function [cell_function $inst_a]
  if {$function eq "" || $function ne [cell_function $inst_b]} { return 0 }
  if {[[$where_a getMTerm] getName] ne [[$where_b getMTerm] getName]} { return 0 }
  foreach input [$inst_a getITerms] {
    if {![$input isInputSignal]} continue
    set other [$inst_b findITerm [[$input getMTerm] getName]]
    if {$other eq "NULL" || ![same_structure [$input getNet] [$other getNet] [expr {$depth - 1}]]} { return 0 }
  }
  return 1
}

# The output functions of the library's logic cells, from the Liberty text.
proc read_functions {files} {
  set functions {}
  foreach file $files {
    set command [expr {[string match *.gz $file] ? [list zcat $file] : [list cat $file]}]
    set lines [exec {*}$command | grep -E {^\s*(cell|pin) \(|[^_a-z]function :}]
    set cell ""
    set pin ""
    foreach line [split $lines \n] {
      if {[regexp {^\s*cell \(\s*"?([^)" ]+)"?\s*\)} $line -> cell]} { set pin ""; continue }
      if {[regexp {^\s*pin \(\s*"?([^)" ]+)"?\s*\)} $line -> pin]} continue
      if {$cell ne "" && $pin ne "" && [regexp {function : "([^"]+)"} $line -> function]} {
        dict set functions $cell $pin $function
      }
    }
  }
  return $functions
}

# A Liberty function as a Tcl expression over v(PIN).
proc tcl_function {function} {
  set out ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*+^()]|\S} $function] {
    switch -- $token {
      * { append out " && " }
      + { append out " || " }
      ^ { append out " ^ " }
      ! - ( - ) { append out $token }
      default {
        if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $token]} { error "unread Liberty function '$function'" }
        append out "\$v($token)"
      }
    }
  }
  return $out
}

# The logic cone that drives a net, down to ports, registers and macros:
# {leaf NAME} or {cell EXPRESSION {PIN CONE ...}}.
# Buffers and inverters do not count toward the depth, up to 64 of them.
proc cone {net depth {chain 0}} {
  if {$net eq "NULL"} { error "open net in a clock gate's input cone" }
  if {$chain > 64} { error "a chain of over 64 buffers and inverters in a clock gate's input cone" }
  if {[dict exists $::cuts [$net getName]]} { return [list leaf "net [$net getName]"] }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list leaf "port [$bterm getName]"] }
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { error "undriven net [$net getName] in a clock gate's input cone" }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set pin [[$driver getMTerm] getName]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || $depth <= 0} {
    return [list leaf "pin [$inst getName]/$pin"]
  }
  if {![dict exists $::functions $master $pin]} {
    # Tie cells have no function; their output is a constant.
    if {[string match TIEHI* $master]} { return [list const 1] }
    if {[string match TIELO* $master]} { return [list const 0] }
    error "no Liberty function for $master/$pin"
  }
  set inputs {}
  set repeater [expr {[master_in $inst $::buffer_masters] || [master_in $inst $::inverter_masters]}]
  foreach input [$inst getITerms] {
    if {![$input isInputSignal]} continue
    if {$repeater} {
      lappend inputs [[$input getMTerm] getName] [cone [$input getNet] $depth [expr {$chain + 1}]]
    } else {
      lappend inputs [[$input getMTerm] getName] [cone [$input getNet] [expr {$depth - 1}]]
    }
  }
  return [list cell [tcl_function [dict get $::functions $master $pin]] $inputs]
}

# The nets of a cone below its root, as the leaves of cone_leaves mark them.
proc cone_nets {net depth {chain 0}} {
  set nets {}
  if {$net eq "NULL" || $chain > 64} { return $nets }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || $depth <= 0} continue
    set repeater [expr {[master_in $inst $::buffer_masters] || [master_in $inst $::inverter_masters]}]
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      lappend nets [[$input getNet] getName]
      if {$repeater} {
        lappend nets {*}[cone_nets [$input getNet] $depth [expr {$chain + 1}]]
      } else {
        lappend nets {*}[cone_nets [$input getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $nets
}

proc cone_leaves {cone} {
  switch -- [lindex $cone 0] {
    leaf { return [list [lindex $cone 1]] }
    const { return {} }
    cell {
      set leaves {}
      foreach {pin input} [lindex $cone 2] { lappend leaves {*}[cone_leaves $input] }
      return $leaves
    }
  }
}

proc cone_value {cone values} {
  switch -- [lindex $cone 0] {
    leaf { return [dict get $values [lindex $cone 1]] }
    const { return [lindex $cone 1] }
    cell {
      foreach {pin input} [lindex $cone 2] { set v($pin) [cone_value $input $values] }
      return [expr [lindex $cone 1]]
    }
  }
}

# Two nets carry the same signal: by structure, or else by the truth table
# of their cones over at most 12 leaves: ports, registers, macro pins and
# the nets that both cones share. Leaves are taken as free of one another,
# so a cone pair that depends on how they relate is refused, never passed.
# Nets that lie in both cones are the same signal in both, and serve as
# leaves too.
set cuts {}
proc same_signal {a b depth} {
  if {[same_structure $a $b $depth]} { return 1 }
  set ::cuts {}
  set nets_b [lsort -unique [cone_nets $b $depth]]
  foreach net [lsort -unique [cone_nets $a $depth]] {
    if {[lsearch -sorted -exact $nets_b $net] >= 0} { dict set ::cuts $net 1 }
  }
  set cone_a [cone $a $depth]
  set cone_b [cone $b $depth]
  set ::cuts {}
  set leaves [lsort -unique [concat [cone_leaves $cone_a] [cone_leaves $cone_b]]]
  if {[llength $leaves] > 12} { return 0 }
  for {set row 0} {$row < (1 << [llength $leaves])} {incr row} {
    set values {}
    set bit 0
    foreach leaf $leaves { dict set values $leaf [expr {($row >> $bit) & 1}]; incr bit }
    if {[cone_value $cone_a $values] != [cone_value $cone_b $values]} { return 0 }
  }
  return 1
}
set functions [read_functions $slow_libs]

set merged 0
foreach copy [$block getInsts] {
  if {![regexp {^(.*)_copy\d+$} [$copy getName] -> base]} continue
  set original [$block findInst $base]
  set name [$copy getName]
  if {$original eq "NULL"} { error "clock gate copy $name has no original $base" }
  foreach inst [list $copy $original] {
    if {![string match ICG* [[$inst getMaster] getName]]} { error "clock gate copy $name: [$inst getName] is no clock gate" }
  }
  foreach pin {CLK ENA SE} {
    if {![same_signal [[$copy findITerm $pin] getNet] [[$original findITerm $pin] getNet] 6]} {
      error "clock gate copy $name: $pin is not shown to carry the original's signal"
    }
  }
  set output [[$original findITerm GCLK] getNet]
  set copy_output [[$copy findITerm GCLK] getNet]
  foreach iterm [$copy_output getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $output
  }
  odb::dbInst_destroy $copy
  odb::dbNet_destroy $copy_output
  incr merged
}
puts "Clock gate copies merged back: $merged"

write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $::env(NETLIST_OUT)

# The writer keeps the port in its list, so it is taken out of the text too.
set channel [open $::env(NETLIST_OUT)]
set text [read $channel]
close $channel
regsub {,\s*scan_out\);} $text {);} text
regsub {,\s*scan_out,} $text {,} text
regsub -line {^\s*output \[31:0\] scan_out;\n} $text {} text
set channel [open $::env(NETLIST_OUT) w]
puts -nonewline $channel $text
close $channel
