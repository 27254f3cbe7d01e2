# Top power grid

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal2 straps cross the whole die and reach its edges, where the supply
# is fed. TopMetal1 straps come down to the Metal1 rails everywhere but over
# the partitions, whose own TopMetal1 straps are their supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
# The offset, counted from the core's south edge to the first strap's
# centre, puts the notch's south edge midway between a VSS and a VDD strap,
# so that no strap is cut along it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notch_y [expr {[[$block getDieArea] yMax] / 2.0 / $dbu}]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set tm2_offset [expr {fmod($notch_y - $core_y - 15.0, 60.0)}]
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 60.0 -offset $tm2_offset -spacing 20.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Masters by kind
set bank_masters {}
set part_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match RM_IHPSG13_* [$master getName]]} {
    lappend bank_masters [$master getName]
  } else {
    lappend part_masters [$master getName]
  }
}

# Banks
# VDD!, VDDARRAY! and VSS! run upright on Metal4 over each bank, so Metal5
# straps cross them and climb to TopMetal1. At a 20 um pitch VDD straps fall
# on the VDD! pins, which cover only the 47 um at the pin edge.
define_pdn_grid -macro -name banks -cells [lsort -unique $bank_masters] \
  -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 20.0 -offset 8.0 -spacing 8.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

# Partitions
# Only vias from the TopMetal2 straps down to the partitions' TopMetal1 pins.
# The 5 um halo keeps the top's TopMetal1 straps off the partitions.
define_pdn_grid -macro -name partitions -cells [lsort -unique $part_masters] \
  -grid_over_boundary -voltage_domains CORE -halo 5.0
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
