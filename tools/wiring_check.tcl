# Wiring faults of a routed database for flow/check_route.tcl, from laypnr's check_wiring

# Returns one {kind net place} a fault, with kind open, dead_end, ring or
# joint, and writes what check_wiring printed to the report file. A line
# that is not read, or a count that differs from the faults listed, is an
# error, so the check can't pass on output it did not understand.
proc wiring_faults {report} {
  tee -quiet -variable ::wiring_text {check_wiring -verbose}
  set channel [open $report w]
  puts -nonewline $channel $::wiring_text
  close $channel

  set kinds {Open open DeadEnd dead_end Ring ring Joint joint}
  set faults {}
  set counted -1
  foreach line [split $::wiring_text \n] {
    if {[regexp {^(\w+) (\S+) (\S+) \(([^)]*)\)$} $line -> kind net layer place] && [dict exists $kinds $kind]} {
      lappend faults [list [dict get $kinds $kind] $net "$layer ($place)"]
    } elseif {[regexp {^\[INFO DRT-9905\] check_wiring: (\d+) faults?\.$} $line -> counted]} {
    } elseif {[regexp {^\[INFO LPN-0001\] check_wiring:} $line] || [string trim $line] eq ""} {
    } else {
      error "unread line of check_wiring: $line"
    }
  }
  if {$counted != [llength $faults]} {
    error "check_wiring counted $counted faults and listed [llength $faults]"
  }
  return $faults
}
