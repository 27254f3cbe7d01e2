# Bank clocks off the tree

# The tree builder would balance the banks' clock pins with the registers.
# Both port clocks of every bank leave the clock net here and join the built
# tree after, at a point ahead of the registers that drive that port.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin_name {A_CLK B_CLK} {
    set clock_pin [$inst findITerm $pin_name]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      error "[$inst getName] has no connected $pin_name"
    }
    puts "clock tree: [$inst getName]/$pin_name taken off [[$clock_pin getNet] getName]"
    $clock_pin disconnect
  }
}
