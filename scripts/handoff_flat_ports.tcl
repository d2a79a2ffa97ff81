set script_dir [file dirname [file normalize [info script]]]
set root [file dirname $script_dir]
source [file join $root flow settings setup.tcl]

# The sign-off's own figures must agree with this session's to this much.
set agreement 0.5

proc give_up {message} {
  puts "FAIL read: $message"
  exit 2
}
foreach name {FLAT_CORNER FLAT_DEF FLAT_SPEF FLAT_REPORT FLAT_OUT} {
  if {![info exists ::env($name)]} { give_up "$name is not set" }
}
set corner $::env(FLAT_CORNER)

# Slacks come in the session's unit, the libraries' picosecond, and the
# sign-off's table gives nanoseconds.
proc plain {name} { string map {\\ {}} $name }
proc ps {value} { expr {1000.0 * $value} }
if {![info exists ${corner}_libs]} { give_up "no kit libraries for the corner $corner" }

# SIGN-OFF TABLE
# The sign-off's table gives each endpoint's worst slack with its start,
# and the register that stands for each clock's mean arrival.
set table [file join $::env(FLAT_REPORT) sta.tsv]
if {[catch {open $table} channel]} { give_up $channel }
set worst [dict create]
set reference [dict create]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    reference { dict set reference [lindex $fields 1] [list [lindex $fields 2] [ps [lindex $fields 3]]] }
    slack {
      lassign $fields - - type - slack end start
      set key [list [plain $end] [lindex $type end]]
      dict set worst $key [list [ps $slack] [plain $start]]
    }
  }
}
close $channel
if {![dict size $worst] || ![dict size $reference]} { give_up "$table holds no slacks or no mean arrivals" }

# FLAT DESIGN
# The sign-off's layout and extraction of the routed block, with the
# functional constraints as written. The layout, not a netlist, tells the
# memories from the registers in each clock's mean arrival.
foreach lib [concat [set ${corner}_libs] $macro_libs] { read_liberty $lib }
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { read_lef $lef }
if {[catch {read_def $::env(FLAT_DEF)} message]} { give_up $message }
if {[catch {read_spef $::env(FLAT_SPEF)} message]} { give_up $message }

# The port delays count from the sign-off's own reference registers, since
# the register nearest the mean can differ by a hundredth of a picosecond
# and the clock path that a port path shares with it changes its slack.
if {[catch {open [file join $root constraints ptw_func.sdc]} channel]} { give_up $channel }
set constraints [regsub -all -line {^source\s.*$} [read $channel] {}]
close $channel
proc at_mean_arrival {clock} {
  if {![dict exists $::reference $clock]} { give_up "the sign-off's table has no reference register of $clock" }
  set pin [get_pins -quiet [lindex [dict get $::reference $clock] 0]]
  if {$pin eq ""} { give_up "no pin [lindex [dict get $::reference $clock] 0] in the layout" }
  list -clock $clock -reference_pin $pin
}
set flat_sdc [file join [file dirname $::env(FLAT_OUT)] flat_$corner.sdc]
set channel [open $flat_sdc w]
puts $channel $constraints
close $channel
if {[catch {read_sdc $flat_sdc} message]} { give_up $message }
foreach clock [all_clocks] { set_propagated_clock $clock }

# EACH INPUT'S OWN WORST PATHS
# An input is timed from itself, so that it gets its own worst setup and
# hold path whatever else ends where it ends. An output is an endpoint of
# its own, which the table lists with its worst path, and the sign-off
# times the reference register's side of it in its own way, so outputs are
# left to the table.
set rows {}
set clocks [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clocks} continue
  foreach {check delay} {setup max hold min} {
    set slack none
    set end none
    foreach path_end [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set value [get_property $path_end slack]
      if {![string is double -strict $value] || abs($value) > 1e6} continue
      if {$slack eq "none" || $value < $slack} {
        set slack $value
        set end [plain [get_full_name [get_property $path_end endpoint]]]
      }
    }
    lappend rows [list $name $check $slack $end]
  }
}

# AGREEMENT
# An input's own worst path must be no better than the table's worst at
# its endpoint, and equal to it where the input is that endpoint's worst
# start; each reference register's arrival must be the table's.
set faults {}
set matched 0
foreach row $rows {
  lassign $row name check slack end
  if {$slack eq "none"} continue
  if {![dict exists $worst [list $end $check]]} {
    lappend faults "$name $check ends at $end, which the sign-off's table does not list"
    continue
  }
  lassign [dict get $worst [list $end $check]] listed start
  if {$start eq $name} {
    if {abs($slack - $listed) > $agreement} {
      lappend faults [format "%s %s %.1f ps here, %.1f ps in the sign-off's table" $name $check $slack $listed]
    } else {
      incr matched
    }
  } elseif {$slack < $listed - $agreement} {
    lappend faults [format "%s %s %.1f ps to %s, which the sign-off's table gives at %.1f ps" \
      $name $check $slack $end $listed]
  }
}
dict for {clock pair} $reference {
  lassign $pair pin arrival
  set here [expr {([get_property [get_pins $pin] arrival_max_rise] + [get_property [get_pins $pin] arrival_min_rise]) / 2}]
  if {abs($here - $arrival) > $agreement} {
    lappend faults [format "%s reference %s at %.1f ps here, %.1f ps in the sign-off's table" $clock $pin $here $arrival]
  }
}

set channel [open $::env(FLAT_OUT) w]
puts $channel "port\tcheck\tslack_ps\tendpoint"
foreach row $rows { puts $channel [join $row \t] }
close $channel

if {[llength $faults]} {
  puts "FAIL flat: [llength $faults] figures differ from the sign-off's at the $corner corner"
  foreach fault [lrange $faults 0 9] { puts "    $fault" }
  exit 1
}
puts "PASS flat: [llength $rows] input checks at the $corner corner, $matched of them the worst at their endpoint and equal to the sign-off's table"
