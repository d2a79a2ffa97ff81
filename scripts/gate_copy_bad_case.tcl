# BAD CASE FOR THE GATE COPY MERGE
# Moves the enable of one clock gate copy onto another clock gate's enable
# net and writes the layout again; the functional netlist must then refuse
# to merge that copy back.
source [file join [file dirname [info script]] .. flow settings setup.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(NETLIST_DEF)
set block [[[ord::get_db] getChip] getBlock]
set copy ""
foreach inst [$block getInsts] {
  if {[regexp {_copy\d+$} [$inst getName]]} { set copy $inst; break }
}
if {$copy eq ""} { error "no clock gate copy in $::env(NETLIST_DEF)" }
set enable [[$copy findITerm ENA] getNet]
set other ""
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm ENA] getNet]
  if {$net ne "NULL" && $net ne $enable && ![regexp {_copy\d+$} [$inst getName]]} { set other $net; break }
}
if {$other eq ""} { error "no other clock gate enable in $::env(NETLIST_DEF)" }
[$copy findITerm ENA] disconnect
[$copy findITerm ENA] connect $other
puts "Bad case: [$copy getName] enable moved to [$other getName]"
write_def $::env(BAD_DEF)
