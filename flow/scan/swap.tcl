# Swap every flop for its scan twin

# The swap edits the database after the floorplan and before the power grid,
# because OpenROAD's own scan replacement crashes on IHP once the grid
# exists. The new cell keeps the flop's name, place and connections, and its
# scan enable goes to scan_en at once. The scan data pins stay open until the
# chains are stitched after the first global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $twins $name]} {
    continue
  }
  set twin [$db findMaster [dict get $twins $name]]
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}

# Every edge-triggered flop is now a scan flop
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"
      && [$master findMTerm SCE] eq "NULL"} {
    puts "no scan twin for [$inst getName] ([$master getName])"
    incr plain
  }
}
if {$plain} {
  error "$plain flops have no scan twin"
}
puts "scan swap: $swapped flops"
