source [file join [file dirname [info script]] .. flow settings setup.tcl]

set files {}
foreach name $argv { lappend files {*}[set $name] }
puts [join $files " "]
