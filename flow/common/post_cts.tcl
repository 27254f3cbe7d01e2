# SRAM clocks, then timing repair on the built tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spare flops are dont_touch once the tree is built, so that no repair sizes them
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Tree nets below a root net, with their sense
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

# Registers whose outputs reach one port's inputs through logic
proc ::launching_registers {sram port} {
  set found {}
  set seen {}
  set queue {}
  foreach pin [$sram getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"
        && [regexp "^${port}_(MEN|WEN|REN|ADDR|DIN|BM)" [[$pin getMTerm] getName]]} {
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

# Registers that one port's read data reaches through logic
proc ::capturing_registers {sram port} {
  set found {}
  set seen {}
  set queue {}
  foreach pin [$sram getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [regexp "^${port}_DOUT" [[$pin getMTerm] getName]]} {
      lappend queue [$pin getNet]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[dict exists $seen $inst] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set seen $inst 1
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend found $inst
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $found
}

# An SRAM clock pin joins a tree net through a buffer of its own beside the
# net's driver, where SRAM_CLOCK_TAP names the cell. Hung on the net
# straight, the pin's long wire slows the driver and every register below it.
proc ::tap_clock {clock_pin net} {
  $clock_pin connect $net
  if {$::sram_tap_cell eq ""} {
    return
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[[$net getFirstOutput] getInst] getBBox]
  set pin_name [[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]
  insert_buffer -buffer_cell $::sram_tap_cell -load_pins [get_pins $pin_name] \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name sram_clock_tap -net_name sram_clock_tap
}

proc ::untap_clock {clock_pin} {
  set net [$clock_pin getNet]
  $clock_pin disconnect
  if {$::sram_tap_cell eq ""} {
    return
  }
  odb::dbInst_destroy [[$net getFirstOutput] getInst]
  odb::dbNet_destroy $net
}

proc ::clock_arrival_at {pin} {
  set found [get_pins $pin]
  if {[llength $found] != 1} {
    error "clock pin $pin matches [llength $found] pins"
  }
  return [get_property $found arrival_max_rise]
}

# SRAM clocks ahead of their launching registers
# An SRAM's input hold at the slow corner (about 1.0 to 1.1 ns at the tree's
# slew) is well over a register's clock to output. Each port clock is taken
# from the tree 0.5 ns before the registers that drive that port, so that
# fewer hold cells are needed, and the read path gains the same 0.5 ns.
# SRAM_CLOCK_LEAD sets a larger lead where the period is shorter.
set sram_lead [expr {[env_var_exists_and_non_empty SRAM_CLOCK_LEAD] ? $::env(SRAM_CLOCK_LEAD) : 0.5}]
set sram_lead_tolerance 0.1
set max_clock_fanout 8
set ::sram_tap_cell [expr {[info exists ::env(SRAM_CLOCK_TAP)] ? $::env(SRAM_CLOCK_TAP) : ""}]
set clock_net [[$block findBTerm clk] getNet]
set srams {}
set sram_ports {}
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
    continue
  }
  lappend srams $sram
  set sram_name [$sram getName]
  foreach port {A B} {
    set clock_pin [$sram findITerm ${port}_CLK]
    if {$clock_pin eq "NULL"} {
      continue
    }
    if {[$clock_pin getNet] ne "NULL"} {
      error "$sram_name/${port}_CLK is already on [[$clock_pin getNet] getName]"
    }

    set launch {}
    foreach register [::launching_registers $sram $port] {
      lappend launch [::clock_arrival_at [$register getName]/CLK]
    }
    if {![llength $launch]} {
      error "no register found that drives port $port of $sram_name"
    }
    set launch_mean [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
    set reference $launch_mean

    # With SRAM_LEAD_READS, the lead also holds against the earliest register
    # that captures the port's read data, since a read register clocked
    # early on a near leaf takes the gain of the lead away.
    set capture_first ""
    if {[env_var_equals SRAM_LEAD_READS 1]} {
      foreach register [::capturing_registers $sram $port] {
        set arrival [::clock_arrival_at [$register getName]/CLK]
        if {$capture_first eq "" || $arrival < $capture_first} {
          set capture_first $arrival
        }
      }
      if {$capture_first ne "" && $capture_first < $reference} {
        set reference $capture_first
      }
    }
    set target [expr {$reference - $sram_lead}]

    # Nearest tree net of the clock's sense that has room for one more load.
    # The wire from a net high in the tree to the SRAM can be long, so a
    # pin that lands late is tried again on an earlier net.
    set pin_x [lindex [$clock_pin getAvgXY] 1]
    set pin_y [lindex [$clock_pin getAvgXY] 2]
    set aim $target
    set tried {}
    set chosen ""
    set chosen_late 1e9
    for {set attempt 0} {$attempt < 4} {incr attempt} {
      set best ""
      set best_score 1e9
      foreach item [::tree_nets $clock_net] {
        lassign $item net inverted
        set driver [$net getFirstOutput]
        if {$inverted || $driver eq "NULL" || [dict exists $tried $net]} {
          continue
        }
        if {[llength [$net getITerms]] - 1 >= $max_clock_fanout} {
          continue
        }
        set arrival [::clock_arrival_at [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        if {$arrival > $aim + 0.05} {
          continue
        }
        set driver_xy [$driver getAvgXY]
        set distance [expr {(abs([lindex $driver_xy 1] - $pin_x) + abs([lindex $driver_xy 2] - $pin_y)) / double($dbu)}]
        # About 1 ps a micron of clock wire, so nearness counts a little
        set score [expr {($aim - $arrival) + 0.001 * $distance}]
        if {$score < $best_score} {
          set best_score $score
          set best $net
        }
      }
      if {$best eq ""} {
        break
      }
      ::tap_clock $clock_pin $best
      estimate_parasitics -placement
      set late [expr {[::clock_arrival_at $sram_name/${port}_CLK] - $target}]
      ::untap_clock $clock_pin
      dict set tried $best 1
      if {$late < $chosen_late} {
        set chosen $best
        set chosen_late $late
      }
      if {$late <= $sram_lead_tolerance} {
        break
      }
      set aim [expr {$aim - $late}]
    }
    if {$chosen eq ""} {
      error "no tree net can take $sram_name/${port}_CLK"
    }
    ::tap_clock $clock_pin $chosen
    estimate_parasitics -placement

    # Buffers before the pin make up what the chosen net leaves early
    set arrival [::clock_arrival_at $sram_name/${port}_CLK]
    set added 0
    while {$target - $arrival > $sram_lead_tolerance && $added < 4} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $sram_name/${port}_CLK] \
        -buffer_name sram_clock_delay -net_name sram_clock
      incr added
      estimate_parasitics -placement
      set arrival [::clock_arrival_at $sram_name/${port}_CLK]
    }
    puts [format "clock tree: %s/%s_CLK on %s with %d buffers, at %.3f ns, launch mean %.3f ns, lead %.3f ns" \
      $sram_name $port [$chosen getName] $added $arrival $launch_mean [expr {$launch_mean - $arrival}]]
    if {$capture_first ne ""} {
      puts [format "clock tree: %s/%s_CLK first read register at %.3f ns, lead %.3f ns" \
        $sram_name $port $capture_first [expr {$capture_first - $arrival}]]
    }
    lappend sram_ports $sram_name $port
  }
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

# Port buffers
# Where the chains are stitched after the flow buffers its ports, the scan
# inputs that lead straight to a first flop get their buffer here.
if {[env_var_equals BUFFER_BARE_PORTS 1]} {
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set bare 0
    foreach pin [$net getITerms] {
      set cell [lindex [get_lib_cells -quiet */[[[$pin getInst] getMaster] getName]] 0]
      if {$cell eq "" || ![get_property $cell is_buffer]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_1 \
        -buffer_name port_buffer -net_name port_net
      puts "port buffer: [$port getName]"
    }
  }
}

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

# Hold margin at the SRAM inputs
# The SRAMs' hold requirement swings with the data and clock edges that
# routing gives, so repair aims SRAM_HOLD_MARGIN further at every SRAM input.
# The margin rides on the hold uncertainty of the SRAM clock pins, which
# replaces the clock's own there, and it is lifted after the repair, so that
# later stages and the saved SDC keep the constraints as written.
proc ::hold_uncertainty_to {pin} {
  with_output_to_variable text {
    report_checks -path_delay min -to [get_pins $pin] -format full_clock -digits 4
  }
  if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> uncertainty]} {
    error "no hold check ends at $pin"
  }
  return $uncertainty
}

set sram_margin [expr {[env_var_exists_and_non_empty SRAM_HOLD_MARGIN] ? $::env(SRAM_HOLD_MARGIN) : 0}]
set raised {}
if {$sram_margin > 0} {
  foreach {sram_name port} $sram_ports {
    set clock_pin $sram_name/${port}_CLK
    set probe "$sram_name/${port}_ADDR\[0\]"
    set plain [::hold_uncertainty_to $probe]
    set_clock_uncertainty -hold [expr {$plain + $sram_margin}] [get_pins $clock_pin]
    if {abs([::hold_uncertainty_to $probe] - $plain - $sram_margin) > 0.0005} {
      error "hold uncertainty at $probe did not rise by $sram_margin ns"
    }
    lappend raised $clock_pin $probe $plain
  }
  puts [format "hold margin: %.3f ns at %d SRAM clock pins" $sram_margin [expr {[llength $raised] / 3}]]
}

repair_timing_helper

foreach {clock_pin probe plain} $raised {
  unset_clock_uncertainty -hold [get_pins $clock_pin]
  if {abs([::hold_uncertainty_to $probe] - $plain) > 0.0005} {
    error "hold uncertainty at $probe stays raised after the repair"
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Hard partitions' clock pins against the level's own registers
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $srams $inst] < 0} {
    lappend partitions $inst
  }
}
if {[llength $partitions]} {
  set register_arrivals {}
  foreach item [::tree_nets $clock_net] {
    foreach load [[lindex $item 0] getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && ![[[$load getInst] getMaster] isBlock]} {
        lappend register_arrivals [::clock_arrival_at [[$load getInst] getName]/CLK]
      }
    }
  }
  set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
  foreach inst $partitions {
    puts [format "clock tree: %s/clk at %.3f ns, mean of %d top registers %.3f ns" \
      [$inst getName] [::clock_arrival_at [$inst getName]/clk] [llength $register_arrivals] $register_mean]
  }
}

# Reset removal, which the functional SDC leaves out
if {[env_var_exists_and_non_empty RESET_REMOVAL_MARGIN]} {
  source $::env(PROJECT_ROOT)/flow/common/reset_removal.tcl
}
