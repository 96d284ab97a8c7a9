# Netlist of a routed level for the equivalence check, run by laypnr from tools/equiv.sh

foreach name {DATABASE NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "equiv.tcl: $name is not set"
  }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Scan outputs
# The RTL ties them low and the layout stitches the chains to them, so they leave both sides.
set outputs $::env(SCAN_OUTPUTS)
set removed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name eq $outputs || [string match "$outputs\\\[*" $name]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  error "equiv.tcl: no port $outputs"
}
puts "equiv: $removed scan outputs removed"

# Seeded fault
# For the check's own test, one two-input gate becomes its dual (AND2 and OR2, NAND2 and NOR2).
# We take the first by name of those that drive macro pins alone, so that the registers still
# pair and the difference shows at those pins.
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {![regexp {^(AND2|OR2|NAND2|NOR2)x[0-9]+_ASAP7_75t_} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      if {![[[$iterm getInst] getMaster] isBlock]} {
        set loads 0
        break
      }
      incr loads
    }
    if {$loads > 0} {
      lappend candidates [$inst getName]
    }
  }
  set seeded 0
  foreach name [lsort $candidates] {
    set inst [$block findInst $name]
    set from [[$inst getMaster] getName]
    set dual [[ord::get_db] findMaster [string map {AND2 OR2 OR2 AND2 NAND2 NOR2 NOR2 NAND2} $from]]
    if {$dual ne "NULL" && [$inst swapMaster $dual]} {
      puts "equiv: fault seeded, $name changed from $from to [$dual getName]"
      set seeded 1
      break
    }
  }
  if {!$seeded} {
    error "equiv.tcl: no gate in front of a macro to change"
  }
}

# Physical cells
# Cells without a signal pin (fillers, taps, decaps) stay out, as in the hand-off netlist.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
