# Surface SRAM clock, then timing repair on the built tree

set block [ord::get_db_block]

proc ::tree_nets {root_net} {
  set found {}
  set queue [list [list $root_net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    lappend found [list $net $inverted]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set cell [lindex [get_lib_cells -quiet */[[[$load getInst] getMaster] getName]] 0]
      if {$cell eq ""} {
        continue
      }
      set inverter [get_property $cell is_inverter]
      if {!$inverter && ![get_property $cell is_buffer]} {
        continue
      }
      foreach out [[$load getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$inverted ^ $inverter}]]
        }
      }
    }
  }
  return $found
}

# Registers whose outputs reach the SRAM's inputs through logic
proc ::launching_registers {sram} {
  set found {}
  set seen {}
  set queue {}
  foreach pin [$sram getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"
        && [regexp {^A_(MEN|WEN|REN|ADDR|DIN)} [[$pin getMTerm] getName]]} {
      lappend queue [$pin getNet]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $seen [$driver getInst]]} {
      continue
    }
    set inst [$driver getInst]
    dict set seen $inst 1
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend queue [$pin getNet]
      }
    }
  }
  return $found
}

proc ::clock_arrival_at {pin} {
  set found [get_pins $pin]
  if {[llength $found] != 1} {
    error "clock pin $pin matches [llength $found] pins"
  }
  return [get_property $found arrival_max_rise]
}

# SRAM clock ahead of its launching registers
# The SRAM's input hold at the slow corner (about 1.0 to 1.1 ns at the tree's
# slew) is well over a register's clock to output. Its clock is taken from the
# tree 0.5 ns before the registers that drive its inputs, so that fewer hold
# cells are needed, and the address and data have several ns of setup to give.
set sram_lead 0.5
set sram_lead_tolerance 0.1
set max_clock_fanout 8
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set sram_name [$sram getName]
  set clock_pin [$sram findITerm A_CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    error "$sram_name/A_CLK is already on [[$clock_pin getNet] getName]"
  }

  set launch {}
  foreach register [::launching_registers $sram] {
    lappend launch [::clock_arrival_at [$register getName]/CLK]
  }
  if {![llength $launch]} {
    error "no register found that drives $sram_name"
  }
  set launch_mean [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
  set target [expr {$launch_mean - $sram_lead}]

  # Nearest tree net of the clock's sense that has room for one more load
  set pin_x [lindex [$clock_pin getAvgXY] 1]
  set pin_y [lindex [$clock_pin getAvgXY] 2]
  set dbu [$block getDbUnitsPerMicron]
  set best ""
  set best_score 1e9
  foreach item [::tree_nets [$block findNet clk]] {
    lassign $item net inverted
    set driver [$net getFirstOutput]
    if {$inverted || $driver eq "NULL"} {
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads >= $max_clock_fanout} {
      continue
    }
    set arrival [::clock_arrival_at [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {$arrival > $target + 0.05} {
      continue
    }
    set driver_xy [$driver getAvgXY]
    set distance [expr {(abs([lindex $driver_xy 1] - $pin_x) + abs([lindex $driver_xy 2] - $pin_y)) / double($dbu)}]
    # About 1 ps a micron of clock wire, so nearness counts a little
    set score [expr {($target - $arrival) + 0.001 * $distance}]
    if {$score < $best_score} {
      set best_score $score
      set best $net
    }
  }
  if {$best eq ""} {
    error "no tree net can take $sram_name/A_CLK"
  }
  $clock_pin connect $best
  estimate_parasitics -placement

  # Buffers before the pin make up what the chosen net leaves early
  set arrival [::clock_arrival_at $sram_name/A_CLK]
  set added 0
  while {$target - $arrival > $sram_lead_tolerance && $added < 4} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $sram_name/A_CLK] \
      -buffer_name sram_clock_delay -net_name sram_clock
    incr added
    estimate_parasitics -placement
    set arrival [::clock_arrival_at $sram_name/A_CLK]
  }
  puts [format "clock tree: %s/A_CLK on %s with %d buffers, at %.3f ns, launch mean %.3f ns, lead %.3f ns" \
    $sram_name [$best getName] $added $arrival $launch_mean [expr {$launch_mean - $arrival}]]
}

# Outputs of kept registers
# Port buffering skips a driver marked dont_touch, such as the peak finder's
# mark register kept for the ECO, so such outputs get their buffer here, with
# the mark lifted for the edit.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set cell [lindex [get_lib_cells */[[$driver getMaster] getName]] 0]
  if {[$driver isDoNotTouch] && ![get_property $cell is_buffer]} {
    $driver setDoNotTouch 0
    insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_1 \
      -buffer_name output_buffer -net_name output_net
    $driver setDoNotTouch 1
    puts "output buffer: [$port getName] behind [$driver getName]"
  }
}

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
