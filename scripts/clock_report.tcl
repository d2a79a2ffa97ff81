set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings setup.tcl]
source [file join $script_dir .. flow eco.tcl]

# CLOCK TARGETS
# The specification's, in ps, each judged at its corner. The ring clock's
# row names no corner, so it is judged at both.
set insertion_limit 300                ;# clk mean register arrival, slow
set skew_limit 60                      ;# clk, registers that exchange data, slow
set port_window {-30 15}               ;# port registers against their clock's mean, slow
set memory_lead_least 40               ;# memories ahead of the clk register mean, fast
set ring_skew_limit 10                 ;# ring_clk, registers that exchange data

proc give_up {message} {
  puts "FAIL report: $message"
  exit 2
}

# DESIGN
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni {slow fast}} { give_up "CORNER must be slow or fast, not '$corner'" }
set corner_name [dict get {slow SS fast FF} $corner]
if {![info exists ::env(CHECK_DEF)]} { give_up "CHECK_DEF is not set" }
# Placement estimates read a port register 26 ps early against the routed
# block, so the report stops without an extraction.
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef eq "" || ![file isfile $spef]} { give_up "no extracted parasitics: CHECK_SPEF is '$spef'" }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [set ${corner}_libs] $macro_libs] { read_liberty $lib }
if {[catch {read_def $::env(CHECK_DEF)} message]} { give_up $message }
if {[catch {read_sdc [file join $script_dir .. constraints ptw_func.sdc]} message]} { give_up $message }
set_propagated_clock [all_clocks]

# PARASITICS
if {[catch {read_spef $spef} message]} { give_up $message }
# Outputs that drive nothing, such as unused adder carries, have no net in
# the extraction and are not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} { give_up "no annotation count after reading $spef" }
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend unannotated [get_full_name $pin]
  }
}
if {[llength $unannotated]} { give_up "[llength $unannotated] drivers have no parasitics in [file tail $spef]: [lrange $unannotated 0 4]" }

set failures {}

# REGISTER ARRIVALS
set registers {}
set clock_values {}
set memory_names [list $range_macro $cache_macro]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set missing 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $memory_names} continue
    set time [clock_arrival $pin]
    if {$time eq ""} { incr missing; continue }
    dict lappend clock_values $name $time
    dict set registers [get_full_name [$pin instance]] [list $name $time]
  }
  if {![dict exists $clock_values $name]} { lappend failures "$name reaches no register" }
  if {$missing} { lappend failures "$name has no arrival at $missing register clock pins" }
}

proc summary {values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $count $low [expr {[tcl::mathop::+ {*}$values] / $count}] $high [expr {$high - $low}]
}
proc row {label values} {
  if {![llength $values]} { return [format "  %-22s %6d" $label 0] }
  format "  %-22s %6d %8.1f %8.1f %8.1f %8.1f" $label {*}[summary $values]
}
set means [dict map {name values} $clock_values { lindex [summary $values] 2 }]

# MEMORY CLOCK PINS
set memory_groups {}
set memory_values {}
foreach master $memory_names {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    set name [get_full_name $cell]
    set group [expr {$master eq $cache_macro ? "walk cache" : [regexp {bank[^0-9]*([0-9]+)} $name -> bank] ? "bank $bank" : "other"}]
    set pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
    if {[llength $pin] != 1} { lappend failures "memory $name has [llength $pin] clock pins"; continue }
    set time [clock_arrival $pin]
    if {$time eq ""} { lappend failures "no arrival at [get_full_name $pin]"; continue }
    dict lappend memory_groups $group $time
    lappend memory_values $time
  }
}
if {![llength $memory_values]} { lappend failures "no memory clock pin has an arrival" }

# PAIRS THAT EXCHANGE DATA
# For each net, the earliest and the latest launching register of each
# clock that reaches it through logic alone. Memories, clock gates and
# ports start no range, and scan inputs are no capture pins.
set block [[[ord::get_db] getChip] getBlock]
set ranges {}
interp recursionlimit {} 100000

proc merge_range {range clock entry} {
  lassign $entry low low_name high high_name
  if {[dict exists $range $clock]} {
    lassign [dict get $range $clock] old_low old_low_name old_high old_high_name
    if {$old_low < $low} { set low $old_low; set low_name $old_low_name }
    if {$old_high > $high} { set high $old_high; set high_name $old_high_name }
  }
  dict set range $clock [list $low $low_name $high $high_name]
}

# Registers, memories and clock gates have a clock pin.
set clocked_masters {}
proc clocked_master {master} {
  global clocked_masters
  set name [$master getName]
  if {![dict exists $clocked_masters $name]} {
    set clocked [$master isBlock]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} { set clocked 1 }
    }
    dict set clocked_masters $name $clocked
  }
  dict get $clocked_masters $name
}

proc launch_range {net} {
  global ranges registers
  if {[dict exists $ranges $net]} { return [dict get $ranges $net] }
  dict set ranges $net {}
  set range {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [timer_name $inst]
    if {[dict exists $registers $name]} {
      lassign [dict get $registers $name] clock time
      set range [merge_range $range $clock [list $time $name $time $name]]
      continue
    }
    if {[clocked_master [$inst getMaster]]} continue
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} continue
      set from [$input getNet]
      if {$from eq "NULL" || $from eq "" || [$from getSigType] in {POWER GROUND CLOCK}} continue
      dict for {clock entry} [launch_range $from] { set range [merge_range $range $clock $entry] }
    }
  }
  dict set ranges $net $range
  return $range
}

set pair_skew {}
set captures {}
set found 0
foreach inst [$block getInsts] {
  set name [timer_name $inst]
  if {![dict exists $registers $name]} continue
  incr found
  lassign [dict get $registers $name] clock time
  set data [$inst findITerm D]
  if {$data eq "NULL"} { lappend failures "register $name has no D pin"; continue }
  set net [$data getNet]
  if {$net eq "NULL"} continue
  set range [launch_range $net]
  if {![dict exists $range $clock]} continue
  dict incr captures $clock
  lassign [dict get $range $clock] low low_name high high_name
  foreach {skew launch launch_time} [list [expr {$time - $low}] $low_name $low [expr {$high - $time}] $high_name $high] {
    if {![dict exists $pair_skew $clock] || $skew > [lindex [dict get $pair_skew $clock] 0]} {
      dict set pair_skew $clock [list $skew $launch $launch_time $name $time]
    }
  }
}
if {$found != [dict size $registers]} { lappend failures "[expr {[dict size $registers] - $found}] registers of the timer are not in the layout" }

# PORT REGISTERS
set port_offsets {}
set port_others {}
foreach name [port_registers] {
  if {![dict exists $registers $name]} { lappend port_others $name; continue }
  lassign [dict get $registers $name] clock time
  dict lappend port_offsets $clock [list [expr {$time - [dict get $means $clock]}] $name]
}
if {![dict exists $port_offsets clk]} { lappend failures "no clk register found behind the ports" }

# REPORT
puts "Clock arrivals in [file tail $::env(CHECK_DEF)] at the $corner corner ($corner_name), parasitics from [file tail $spef]."
puts "Rising edge at the clock pins, midway between the early and the late arrival as the sign-off takes its mean, in ps."
set header [format "  %-22s %6s %8s %8s %8s %8s" "" pins min mean max spread]
puts "\nRegisters by clock, memories left out\n$header"
dict for {name values} $clock_values { puts [row $name $values] }

puts "\nMemory clock pins\n$header"
foreach group [lsort -dictionary [dict keys $memory_groups]] { puts [row $group [dict get $memory_groups $group]] }
puts [row "all memories" $memory_values]
set lead ""
if {[dict exists $means clk] && [llength $memory_values]} {
  set lead [expr {[dict get $means clk] - [lindex [summary $memory_values] 2]}]
  puts [format "  memory mean %.1f ps ahead of the clk register mean" $lead]
}

puts "\nPort registers, offset from their clock's mean\n$header"
dict for {clock entries} $port_offsets { puts [row $clock [lmap entry $entries { lindex $entry 0 }]] }
if {[llength $port_others]} { puts "  left out, not registers: [lrange $port_others 0 3]" }

# Skew counts both ways, a capture later than its launch or earlier.
puts "\nSkew between registers that exchange data: the largest difference in arrival between a register"
puts "and one that reaches its D pin through logic alone (memories, clock gates and scan inputs left out)"
dict for {clock entry} $pair_skew {
  lassign $entry skew launch launch_time capture capture_time
  puts [format "  %-9s %5.1f ps over %d capturing registers, launch %s at %.1f, capture %s at %.1f" $clock $skew \
    [dict get $captures $clock] $launch $launch_time $capture $capture_time]
}

# VERDICT
puts "\nThe specification's Clock targets at $corner_name"
set misses 0
proc target {name figure ok detail} {
  set ok [expr {$figure ne "" && [uplevel 1 [list expr $ok]]}]
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: [expr {$figure eq "" ? "not measured" : $figure}], $detail"
  if {!$ok} { incr ::misses }
}
proc ps {value {form %.1f}} { expr {$value eq "" ? "" : "[format $form $value] ps"} }
proc figure {dictionary key} {
  if {![dict exists $dictionary $key]} { return "" }
  lindex [dict get $dictionary $key] 0
}

if {$corner eq "slow"} {
  set mean [figure $means clk]
  target clk_insertion [ps $mean] {$mean <= $insertion_limit} \
    "mean clk register arrival (mid edge, memories left out), target at most $insertion_limit ps"

  set skew [figure $pair_skew clk]
  target clk_skew [ps $skew] {$skew <= $skew_limit} "between clk registers that exchange data, target at most $skew_limit ps"

  lassign $port_window low high
  set offsets [concat {*}[lmap {clock entries} $port_offsets { lmap entry $entries { lindex $entry 0 } }]]
  set range ""
  set outside {}
  if {[llength $offsets]} {
    set range "[ps [tcl::mathfunc::min {*}$offsets] %+.1f] to [ps [tcl::mathfunc::max {*}$offsets] %+.1f]"
    dict for {clock entries} $port_offsets {
      foreach entry $entries {
        lassign $entry offset name
        if {$offset < $low || $offset > $high} { lappend outside [list $offset $name] }
      }
    }
  }
  set detail "port registers from their clock's mean, target $low to +$high ps; [llength $outside] of [llength $offsets] outside"
  if {[llength $outside]} {
    set beyond [lmap entry $outside { list [expr {max([lindex $entry 0] - $high, $low - [lindex $entry 0])}] {*}$entry }]
    lassign [lindex [lsort -real -decreasing -index 0 $beyond] 0] excess offset name
    append detail ", farthest $name at [ps $offset %+.1f]"
  }
  target port_window $range {![llength $outside]} $detail
}

if {$corner eq "fast"} {
  target memory_lead [ps $lead] {$lead >= $memory_lead_least} \
    "mean of [llength $memory_values] memory clock pins ahead of the clk register mean, target at least $memory_lead_least ps"
}

set ring_skew [figure $pair_skew ring_clk]
target ring_skew [ps $ring_skew] {$ring_skew <= $ring_skew_limit} \
  "between ring_clk registers that exchange data, target at most $ring_skew_limit ps"

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL report: $failure" }
  exit 2
}
if {$misses} {
  puts "clock_report: $misses clock targets missed at $corner_name"
  exit 1
}
puts "clock_report: clock targets met at $corner_name"
