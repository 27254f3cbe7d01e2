# Registers kept for a later ECO

# The flow removes logic that reaches no output before it swaps the flops,
# and these registers feed nothing until the ECO wires them up.
set kept 0
foreach pattern $::env(KEEP_REGISTERS) {
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst setDoNotTouch 1
      incr found
    }
  }
  if {!$found} {
    error "no register matches $pattern"
  }
  incr kept $found
}
puts "kept for the ECO: $kept registers"
