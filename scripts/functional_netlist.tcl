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
