# Surface SRAM placement and halos

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The partition holds exactly one macro, the surface SRAM
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 1} {
  error "expected one surface SRAM, found [llength $macros] macros"
}
set sram [lindex $macros 0]
set master [$sram getMaster]

# North-west corner of the core, unrotated, so that the pins on its bottom
# edge face the correlator logic below it.
set x [$core xMin]
set y [expr {[$core yMax] - [$master getHeight]}]
$sram setOrient R0
$sram setLocation $x $y
$sram setPlacementStatus FIRM

# Halos
# 20 um below the pin edge leaves room for pin access and the registers at
# the read data pins, 5 um on the other sides. Halos on the core's edge fall
# outside it and are dropped.
set pin_edge_halo [expr {round(20.0 * $dbu)}]
set side_halo [expr {round(5.0 * $dbu)}]
set box [$sram getBBox]
set halo_xl [expr {max([$box xMin] - $side_halo, [$core xMin])}]
set halo_yl [expr {max([$box yMin] - $pin_edge_halo, [$core yMin])}]
set halo_xh [expr {min([$box xMax] + $side_halo, [$core xMax])}]
set halo_yh [expr {min([$box yMax] + $side_halo, [$core yMax])}]
odb::dbBlockage_create $block $halo_xl $halo_yl $halo_xh $halo_yh
puts "surface SRAM [$sram getName] at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) R0,\
  halo ([expr {$halo_xl / double($dbu)}] [expr {$halo_yl / double($dbu)}])\
  ([expr {$halo_xh / double($dbu)}] [expr {$halo_yh / double($dbu)}])"
