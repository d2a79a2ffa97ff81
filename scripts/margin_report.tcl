set script_dir [file dirname [file normalize [info script]]]
set root [file dirname $script_dir]
source [file join $root flow settings setup.tcl]

proc give_up {message} {
  puts "FAIL read: $message"
  exit 2
}

# CORNER AND CHECK
# Setup binds at the slow corner and hold at the fast one, so each session
# loads one corner and reports one kind of check.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
switch $corner {
  slow { set check setup; set delay max }
  fast { set check hold; set delay min }
  default { give_up "CORNER must be slow or fast, not '$corner'" }
}
foreach name {LAYOUT_DEF LAYOUT_SPEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} { give_up "$name is not set or not a file" }
}

# The views step extracts the final DEF, so an older extraction belongs to
# another layout.
if {[file mtime $::env(LAYOUT_SPEF)] < [file mtime $::env(LAYOUT_DEF)]} {
  give_up "[file tail $::env(LAYOUT_SPEF)] is older than [file tail $::env(LAYOUT_DEF)]"
}
set sdc_file [file normalize [expr {[info exists ::env(MARGIN_SDC)] ? $::env(MARGIN_SDC) : [file join $root constraints ptw_func.sdc]}]]
if {![file isfile $sdc_file]} { give_up "no constraints at $sdc_file" }

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [set ${corner}_libs] $macro_libs] {
  if {[catch {read_liberty $lib} message]} { give_up $message }
}
if {[catch {read_def $::env(LAYOUT_DEF)} message]} { give_up $message }

# PARASITICS AND CONSTRAINTS
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints look up on the extracted wires, so the parasitics
# come first. The constraints give a propagated arrival only once the tree
# is marked as built.
if {[catch {read_spef $::env(LAYOUT_SPEF)} message]} { give_up $message }
set ::clock_tree_built 1
set here [pwd]
cd $root
if {[catch {read_sdc $sdc_file} message]} { give_up "[file tail $sdc_file]: $message" }
cd $here

# ANALYSIS
# On-chip variation, with the recovery, removal and clock gating checks on,
# as the sign-off times each mode.
foreach clock [all_clocks] { set_propagated_clock $clock }
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# A load set after the first arrival query reaches the timer only when the
# parasitics are read again, so they are read again in that case alone.
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
set first_query [regexp -indices -inline {(at_mean_arrival|mean_clock_arrival) } $sdc_text]
set last_load [lindex [regexp -all -indices -inline {\mset_load } $sdc_text] end]
if {[llength $first_query] && [llength $last_load] && [lindex $last_load 0] > [lindex $first_query 0 0]} {
  if {[catch {read_spef $::env(LAYOUT_SPEF)} message]} { give_up $message }
}

# PORT CLASSES
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set scan_inputs [get_ports -quiet scan_* -filter "direction == input"]
set scan_outputs [get_ports -quiet scan_* -filter "direction == output"]
set resets [get_ports -quiet *rst_n]
set left_out [concat $clock_ports [lmap port [concat $scan_inputs $resets] { get_full_name $port }]]
set inputs [lmap port [all_inputs] { if {[get_full_name $port] in $left_out} continue; set port }]
set scan_output_names [lmap port $scan_outputs { get_full_name $port }]
set outputs [lmap port [all_outputs] { if {[get_full_name $port] in $scan_output_names} continue; set port }]
foreach {label ports} [list "clock ports" $clock_ports "scan inputs" $scan_inputs "scan outputs" $scan_outputs \
                         "reset ports" $resets "input ports" $inputs "output ports" $outputs] {
  if {![llength $ports]} { give_up "no $label found" }
}

# The scan inputs of the registers carry data only in shift mode, so the
# shift paths into them form a group of their own.
set scan_pins [lmap pin [all_registers -edge_triggered -data_pins] {
  if {[get_property $pin lib_pin_name] ne "SI"} continue
  set pin
}]
if {![llength $scan_pins]} { give_up "no register has a scan input" }

# PATH GROUPS
# The timer puts a path into every group that matches it, so the shift
# paths start at registers and leave the scan inputs' paths to their own group.
set registers [all_registers -edge_triggered]
group_path -name inputs -from $inputs
group_path -name outputs -to $outputs
group_path -name scan_inputs -from $scan_inputs
group_path -name scan_outputs -to $scan_outputs
group_path -name resets -from $resets
group_path -name scan_links -from $registers -to $scan_pins

# The clocks' own groups hold the paths between registers and memories, and
# the bounded crossings between the clocks form the group "path delay".
set labels [dict create \
  clk            "registers and memories on clk" \
  ring_clk       "registers on ring_clk" \
  {path delay}   "crossings between the clocks" \
  inputs         "input ports to registers" \
  outputs        "registers to output ports" \
  scan_inputs    "scan inputs to scan flops" \
  scan_outputs   "scan flops to scan outputs" \
  scan_links     "scan shift paths" \
  resets         "reset inputs"]
set functional {clk ring_clk {path delay} inputs outputs}
set required {clk ring_clk inputs outputs}
if {$check eq "setup"} { lappend required {path delay} scan_inputs }

# PATHS
set report_dir [expr {[info exists ::env(MARGIN_DIR)] ? $::env(MARGIN_DIR) : [file join $root build margin]}]
file mkdir $report_dir
set report_file [file join $report_dir $corner.rpt]
report_checks -path_delay $delay -group_path_count 1 -digits 3 > $report_file
report_worst_slack -$delay -digits 3 >> $report_file

# PARSING
set failures {}
set groups [dict create]
set path {}
set worst ""
set channel [open $report_file]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[regexp {^Startpoint: (\S+)} $line -> name]} {
    if {[dict size $path]} { lappend failures "parse: path ending at line $number of [file tail $report_file] has no slack" }
    set path [dict create start $name]
  } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
    dict set path end $name
  } elseif {[regexp {^Path Group: (\S.*)$} $line -> name]} {
    dict set path group $name
  } elseif {[regexp {^\s*-?[0-9.]+\s+-?[0-9.]+\s+[v^]\s+(\S+) \(} $line -> pin]} {
    if {![dict exists $path arrived]} { dict set path pin $pin }
  } elseif {[regexp {^\s*-?[0-9.]+\s+data arrival time} $line]} {
    dict set path arrived 1
  } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
    if {![dict size $path]} { lappend failures "parse: slack at line $number of [file tail $report_file] has no path"; continue }
    foreach key {start end group pin arrived} {
      if {![dict exists $path $key]} { lappend failures "parse: path ending at line $number has no $key" }
    }
    if {[dict exists $path group] && [string is double -strict $slack]} {
      dict set path slack $slack
      dict set groups [dict get $path group] $path
    } else {
      lappend failures "parse: slack '$slack' at line $number"
    }
    set path {}
  } elseif {[regexp "^worst slack $delay (\\S+)$" $line -> worst]} {
    if {![string is double -strict $worst]} { lappend failures "parse: worst slack '$worst' at line $number" }
  }
}
close $channel
if {[dict size $path]} { lappend failures "parse: the last path in [file tail $report_file] has no slack" }
if {![string is double -strict $worst]} { lappend failures "parse: no worst slack in [file tail $report_file]" }

# SUMMARY
proc show {name} {
  global groups labels
  set label [expr {[dict exists $labels $name] ? [dict get $labels $name] : "group $name"}]
  if {![dict exists $groups $name]} {
    puts [format "  %-34s %10s" $label "no path"]
    return
  }
  set path [dict get $groups $name]
  puts [format "  %-34s %+10.1f   from %s" $label [dict get $path slack] [dict get $path start]]
  puts [format "  %-34s %10s   to   %s" "" "" [dict get $path pin]]
}
puts "Functional-mode $check slack of [file tail $::env(LAYOUT_DEF)] at the $corner corner in ps, with parasitics\
      from [file tail $::env(LAYOUT_SPEF)] and the constraints of [file tail $sdc_file]. The worst path of each group\
      is listed, and the full paths are in $report_file."
puts "\nFunctional paths"
foreach name $functional { show $name }
puts "\nScan and reset paths"
foreach name [lsort [dict keys $groups]] {
  if {$name ni $functional} { show $name }
}

# VERDICT
set lowest ""
dict for {name path} $groups {
  set slack [dict get $path slack]
  set label [expr {[dict exists $labels $name] ? [dict get $labels $name] : "group $name"}]
  if {$slack < 0} { lappend failures "slack: $label, $check slack [format %.1f $slack] ps" }
  if {$lowest eq "" || $slack < $lowest} { set lowest $slack }
}
foreach name $required {
  if {![dict exists $groups $name]} { lappend failures "group: [dict get $labels $name] has no $check path" }
}

# The design's worst path must be among those read from the report.
if {[string is double -strict $worst] && $lowest ne ""} {
  puts [format "\nWorst %s slack of the design %+.1f ps, of the groups %+.1f ps." $check $worst $lowest]
  if {abs($worst - $lowest) > 0.001} { lappend failures "groups: the design's worst slack $worst lies in no group" }
}

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  exit 1
}
puts "margin_report: $corner $check met in every group"
