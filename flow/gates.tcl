# LANDING GATES
# A stage fails on a fault that signoff/pending does not list by its key.
# Each gate has a key of its own, so that a pending row waives only the
# fault that it names. Sourced by the flow's setup, and alone by the gates'
# bad case, which points ::pending_file at a list of its own.
if {![info exists ::pending_file]} {
  set ::pending_file [file join [file dirname [file normalize [info script]]] .. signoff pending]
}

proc pending_keys {} {
  set keys {}
  if {![file exists $::pending_file]} { return $keys }
  set channel [open $::pending_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lappend keys [lindex [split [string trim $line]] 0]
  }
  close $channel
  return $keys
}

proc require_clean {key count what} {
  if {![string is integer -strict $count]} {
    error "Gate $key: $what, count '$count' is not a number"
  } elseif {$count == 0} {
    puts "Gate $key: $what, none"
  } elseif {$key in [pending_keys]} {
    puts "Gate $key: $what, $count, listed in signoff/pending"
  } else {
    error "Gate $key: $what, $count, not listed in signoff/pending"
  }
}

proc landing_overflow {count} { require_clean route-overflow $count "global-route overflow markers" }
proc landing_router_drc {count} { require_clean route-drc $count "router DRC violations" }
proc landing_unrouted {count} { require_clean route-open $count "unrouted nets" }
proc landing_supply {count} { require_clean supply $count "instances with an open supply pin" }
proc landing_macros {count} { require_clean macros $count "macros off the core or overlapping" }
proc landing_setup {mode count} { require_clean setup-slack $count "negative setup slack in $mode mode at the slow corner" }
proc landing_hold {mode count} { require_clean hold-slack $count "negative hold slack in $mode mode at the fast corner" }
proc landing_ports {count} { require_clean port-buffers $count "ports that meet logic with no buffer between" }
