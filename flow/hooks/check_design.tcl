# Constraints, macros and supplies of the placed design

set block [ord::get_db_block]
set faults {}

# Every endpoint constrained, every clock defined
if {![check_setup]} {
  lappend faults "check_setup found unconstrained or unclocked paths"
}

# Macros inside the core, on the manufacturing grid and apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend faults "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Every supply pin on its net, and every supply net one grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      lappend faults "supply [$net getName]: $message"
    }
  }
}

foreach fault $faults {
  puts "design check: $fault"
}
if {[llength $faults]} {
  error "design check: [llength $faults] faults"
}
puts "design check: constraints, macros and supplies clean"
