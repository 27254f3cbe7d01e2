# Surface SRAM clock off the tree

# The tree builder would balance the SRAM's clock pin with the registers.
# The pin leaves the clock net here and joins the built tree after, at a
# point ahead of the registers that drive the SRAM's inputs.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    error "[$inst getName] has no connected A_CLK"
  }
  puts "clock tree: [$inst getName]/A_CLK taken off [[$clock_pin getNet] getName]"
  $clock_pin disconnect
}
