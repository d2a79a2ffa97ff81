set script_dir [file dirname [file normalize [info script]]]
set root [file dirname $script_dir]
source [file join $root flow settings setup.tcl]

# A model agrees with the flat figures when every port's slack lies within
# this share of its clock's mean register arrival of the flat one, or
# within the floor where that is larger. The integration notes give the
# reason.
set tolerance_share 0.10
set tolerance_floor 15.0
set shown 6

proc give_up {message} {
  puts "FAIL read: $message"
  exit 2
}
foreach name {MODEL_LIB MODEL_CORNER FLAT_REPORT FLAT_PORTS MODEL_OUT} {
  if {![info exists ::env($name)]} { give_up "$name is not set" }
}
set corner $::env(MODEL_CORNER)
if {![info exists ${corner}_libs]} { give_up "no kit libraries for the corner $corner" }
file mkdir $::env(MODEL_OUT)

# FLAT FIGURES
# Each input's own worst setup and hold slack comes from the flat session
# of this corner, which timed every input from itself. An output is an
# endpoint, which the sign-off's timing table lists with its worst path;
# the table also gives the register that stands for each clock's mean
# arrival with that arrival.
if {[catch {open $::env(FLAT_PORTS)} channel]} { give_up $channel }
set flat [dict create]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] port kind slack
  if {$slack ne "none" && ![string is double -strict $slack]} { give_up "$::env(FLAT_PORTS): $line" }
  if {$slack ne "none"} { dict set flat [list $port $kind] $slack }
}
close $channel
set flat_table [file join $::env(FLAT_REPORT) sta.tsv]
if {[catch {open $flat_table} channel]} { give_up $channel }
set mean [dict create]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    reference { dict set mean [lindex $fields 1] [expr {1000 * [lindex $fields 3]}] }
    slack {
      lassign $fields - - type - slack end
      switch $type {
        {output setup} { dict set flat [list $end output_setup] [expr {1000 * $slack}] }
        {output hold} { dict set flat [list $end output_hold] [expr {1000 * $slack}] }
      }
    }
  }
}
close $channel
if {![dict size $flat] || ![dict size $mean]} { give_up "no port slacks in $::env(FLAT_PORTS) or no mean arrivals in $flat_table" }

# PORT GROUPS
# The groups are the port budgets of the sign-off limits in the functional
# mode, and the unread inputs are those that the sign-off allows.
set groups {}
set unread {}
foreach file {ptw.limits.toml ptw.toml} {
  if {[catch {open [file join $root signoff $file]} channel]} { give_up $channel }
  set text [read $channel]
  close $channel
  foreach block [split [regsub -all {\n\[\[} $text "\n\x01\[\["] \x01] {
    if {[regexp {^\[\[timing\.port\]\]} $block] && [regexp {\nname = "([^"]+)"} $block -> pattern]
        && [regexp {_ns = } $block]} {
      if {[regexp {\nmodes = \[([^]]*)\]} $block -> modes] && ![string match *\"func\"* $modes]} continue
      lappend groups $pattern
    }
    if {[regexp {^\[\[allow\]\]} $block] && [string match {*"unread_input"*} $block]} {
      regexp -line {^names = \[(.*)\]\s*$} $block -> names
      lappend unread {*}[lmap {- name} [regexp -all -inline {"([^"]+)"} $names] { set name }]
    }
  }
}
set groups [lsort -unique $groups]
if {![llength $groups]} { give_up "the sign-off limits name no port budget" }

# STAND-IN TOP
# The model's ports, read from its pin groups, become the ports of a top
# that holds one copy of the block.
foreach lib [set ${corner}_libs] { read_liberty $lib }
if {[catch {open $::env(MODEL_LIB)} channel]} { give_up $channel }
set model_text [read $channel]
close $channel
set ports [dict create]
foreach {- name direction} [regexp -all -inline {pin\("?([^")]+)"?\)\s*\{\s*direction\s*:\s*(\w+)} $model_text] {
  set bits {}
  if {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} { set bits [list $bit] }
  if {[dict exists $ports $name]} { set bits [concat [dict get $ports $name bits] $bits] }
  dict set ports $name [dict create direction $direction bits $bits]
}
set netlist [file join $::env(MODEL_OUT) stand_in_$corner.v]
set channel [open $netlist w]
puts $channel "module ptw_stand_in ([join [dict keys $ports] {, }]);"
dict for {name port} $ports {
  set bits [dict get $port bits]
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $channel "  [dict get $port direction] $range$name;"
}
puts $channel "  ptw u_block ([join [lmap name [dict keys $ports] { string cat .$name ($name) }] {, }]);"
puts $channel "endmodule"
close $channel
if {[catch {read_liberty $::env(MODEL_LIB)} message]} { give_up $message }
read_verilog $netlist
link_design ptw_stand_in

# PARTNER CLOCKS
# The block's port budgets count from the mean register arrival of each
# clock. Outside the block the partners' registers are clocked at that
# arrival, with the constraints' own derates on it, and both sides of a
# setup check take it late and both sides of a hold check early, as the
# sign-off times its reference register. The constraints are read as
# written, with their delays laid on these partner clocks.
if {[catch {open [file join $root constraints ptw_func.sdc]} channel]} { give_up $channel }
set constraints [read $channel]
close $channel
set held [lmap {- port} [regexp -all -line -inline {^set_case_analysis \d+ \[get_ports \{?(\S+?)\}?\]\s*$} $constraints] { set port }]
set asynchronous {}
regexp -line {^set_false_path -hold -from \[get_ports \{([^\}]*)\}\]} $constraints -> asynchronous
set derates [dict create early 1.0 late 1.0]
foreach {- side value} [regexp -all -line -inline {^set_timing_derate -(early|late) ([\d.]+)\s*$} $constraints] {
  dict set derates $side $value
}

rename create_clock block_create_clock
proc create_clock {args} {
  block_create_clock {*}$args
  set name [lindex $args [expr {[lsearch $args -name] + 1}]]
  set period [lindex $args [expr {[lsearch $args -period] + 1}]]
  if {![dict exists $::mean $name]} { give_up "the flat table has no mean arrival of $name" }
  set arrival [dict get $::mean $name]
  set early [expr {$arrival * [dict get $::derates early]}]
  set late [expr {$arrival * [dict get $::derates late]}]
  foreach {role first second} [list launch $early $late capture $late $early] {
    block_create_clock -name ${name}_$role -period $period
    set_clock_latency -source -early $first [get_clocks ${name}_$role]
    set_clock_latency -source -late $second [get_clocks ${name}_$role]
  }
}
proc at_mean_arrival {clock} { return [list -clock ${clock}_launch] }
set port_clocks [dict create]
rename set_input_delay block_set_input_delay
rename set_output_delay block_set_output_delay
foreach direction {input output} {
  proc set_${direction}_delay {args} [string map [list DIRECTION $direction] {
    set index [expr {[lsearch $args -clock] + 1}]
    set clock [regsub {_launch$} [lindex $args $index] {}]
    if {"DIRECTION" eq "output"} { lset args $index ${clock}_capture }
    foreach port [lindex $args end] { dict set ::port_clocks [get_full_name $port] $clock }
    block_set_DIRECTION_delay {*}$args
  }]
}

# The model's checks carry the block's derates, so the constraints' own are
# left out. Its clock-to-output arcs carry none, early or late, so the
# block's cell takes both derates, as the top must give them. Without the
# late one the model read the long scan_out[31] path 25 ps faster than the
# flat sign-off at SS, about 5% of it.
set stand_in_sdc [file join $::env(MODEL_OUT) stand_in_$corner.sdc]
set channel [open $stand_in_sdc w]
puts $channel [regsub -all -line {^(source|set_timing_derate)\s.*$} $constraints {}]
close $channel
if {[catch {read_sdc $stand_in_sdc} message]} { give_up $message }
set_propagated_clock [get_clocks [dict keys $mean]]
set_timing_derate -early -cell_delay [dict get $derates early] [get_lib_cells */ptw]
set_timing_derate -late -cell_delay [dict get $derates late] [get_lib_cells */ptw]

# COMPARISON
# Each port with a budget is compared in each of its checks, but for the
# hold of an asynchronous input, which the constraints leave untimed. A
# port's tolerance is a share of its own clock's mean arrival.
set rows {}
set missing {}
set compared [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set group ""
  foreach pattern $groups { if {[string match $pattern $name]} { set group $pattern; break } }
  if {$group eq ""} continue
  set input [expr {[get_property $port direction] eq "input"}]
  set object [expr {$input ? [get_pins u_block/$name] : $port}]
  if {$input && ($name in $unread || $name in $held)} continue
  foreach {kind property} [expr {$input ? {setup slack_max hold slack_min} : {output_setup slack_max output_hold slack_min}}] {
    if {$kind eq "hold" && $name in $asynchronous} continue
    set model [get_property $object $property]
    if {![dict exists $flat [list $name $kind]]} {
      lappend missing "$name $kind"
      continue
    }
    if {![dict exists $port_clocks $name]} {
      lappend missing "$name $kind"
      continue
    }
    set clock [dict get $port_clocks $name]
    set limit [expr {max($tolerance_share * [dict get $mean $clock], $tolerance_floor)}]
    set reference [dict get $flat [list $name $kind]]
    if {![string is double -strict $model] || abs($model) > 1e9} { set model NaN }
    lappend rows [list $group $kind $name $model $reference $limit]
  }
}

set table [file join $::env(MODEL_OUT) ports_$corner.tsv]
set channel [open $table w]
puts $channel "group\tcheck\tport\tmodel_ps\tflat_ps\ttolerance_ps"
foreach row $rows { puts $channel [join $row \t] }
close $channel

set failures 0
puts "Model $::env(MODEL_LIB) against [file tail $::env(FLAT_REPORT)] flat figures, tolerance\
[format %.0f [expr {100 * $tolerance_share}]]% of the mean arrival and at least [format %.0f $tolerance_floor] ps:\
[join [lmap {clock arrival} $mean { format "%s %.1f ps" $clock $arrival }] {, }]"
puts [format "  %-12s %-13s %6s %9s %9s %9s %6s" group check ports worst_flat worst_mod max_diff tol]
foreach group $groups {
  foreach kind {setup hold output_setup output_hold} {
    set selected [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $rows $group] $kind]
    if {![llength $selected]} continue
    set faults {}
    set worst_flat Inf
    set worst_model Inf
    set largest 0
    foreach row $selected {
      lassign $row - - name model reference limit
      set worst_flat [expr {min($worst_flat, $reference)}]
      if {$model eq "NaN"} {
        lappend faults "$name has no $kind check in the model"
        continue
      }
      set worst_model [expr {min($worst_model, $model)}]
      set difference [expr {$model - $reference}]
      if {abs($difference) > abs($largest)} { set largest $difference }
      if {abs($difference) > $limit} {
        lappend faults [format "%s: model %.1f ps, flat %.1f ps" $name $model $reference]
      }
    }
    set ok [expr {![llength $faults]}]
    puts [format "%s %-12s %-13s %6d %9.1f %9.1f %+9.1f %6.1f" [expr {$ok ? "PASS" : "FAIL"}] $group $kind \
      [llength $selected] $worst_flat $worst_model $largest $limit]
    foreach fault [lrange $faults 0 [expr {$shown - 1}]] { puts "    $fault" }
    if {[llength $faults] > $shown} { puts "    ... [llength $faults] ports in all" }
    if {!$ok} { incr failures }
  }
}
puts "[expr {[llength $missing] ? "FAIL" : "PASS"}] compared: [llength $rows] port checks,\
[llength $missing] with no flat figure[expr {[llength $missing] ? ": [lrange $missing 0 9]" : ""}]"
if {[llength $missing]} { incr failures }

# ARCS
# Every input has a setup and a hold check in the model and every output a
# clock-to-output arc, apart from the clocks, the unread inputs, the inputs
# that the constraints hold at a constant and the asynchronous inputs
# without a hold check.
set arcs [dict create]
set name ""
foreach line [split $model_text \n] {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
    dict set arcs $name {}
  } elseif {[regexp {^\s*bus\(} $line]} {
    set name ""
  } elseif {$name ne "" && [regexp {^\s*direction : (\w+)} $line -> direction]} {
    dict lappend arcs $name $direction
  } elseif {$name ne "" && [regexp {^\s*timing_type : (\w+)} $line -> type]} {
    dict lappend arcs $name $type
  }
}
set faults {}
dict for {name types} $arcs {
  if {$name in $unread || $name in [dict keys $mean] || $name in $held} continue
  if {"input" in $types} {
    if {"setup_rising" ni $types || ("hold_rising" ni $types && $name ni $asynchronous)} { lappend faults $name }
  } elseif {"rising_edge" ni $types} {
    lappend faults $name
  }
}
puts "[expr {[llength $faults] ? "FAIL" : "PASS"}] arcs: [llength $faults] ports without their arcs in the model[expr {[llength $faults] ? ": [lrange $faults 0 9]" : ""}]"
if {[llength $faults]} { incr failures }

puts "Wrote the stand-in's slacks to $table"
if {$failures} {
  puts "handoff_check_model: $failures checks failed at the $corner corner"
  exit 1
}
puts "handoff_check_model: all checks passed at the $corner corner"
