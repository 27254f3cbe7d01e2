# Bank clocks, then timing repair on the built tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

proc ::clock_arrival_at {pin} {
  set found [get_pins $pin]
  if {[llength $found] != 1} {
    error "clock pin $pin matches [llength $found] pins"
  }
  return [get_property $found arrival_max_rise]
}

# Bank clocks ahead of their launching registers
# A bank's input hold at the slow corner (about 1.0 to 1.1 ns at the tree's
# slew) is well over a register's clock to output. Each port clock is taken
# from the tree 0.5 ns before the registers that drive that port, so that
# fewer hold cells are needed, and the read path gains the same 0.5 ns.
set sram_lead 0.5
set sram_lead_tolerance 0.1
set max_clock_fanout 8
set clock_net [[$block findBTerm clk] getNet]
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
    continue
  }
  set sram_name [$sram getName]
  foreach port {A B} {
    set clock_pin [$sram findITerm ${port}_CLK]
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
    set target [expr {$launch_mean - $sram_lead}]

    # Nearest tree net of the clock's sense that has room for one more load.
    # The wire from a net high in the tree to the bank can be long, so a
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
      $clock_pin connect $best
      estimate_parasitics -placement
      set late [expr {[::clock_arrival_at $sram_name/${port}_CLK] - $target}]
      $clock_pin disconnect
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
    $clock_pin connect $chosen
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
  }
}

# Port buffers
# The chains are stitched after the flow buffers its ports, so the scan
# inputs that lead straight to a first flop get their buffer here.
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

# Partition clock pins against the top's registers
set top_arrivals {}
foreach item [::tree_nets $clock_net] {
  foreach load [[lindex $item 0] getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && ![[[$load getInst] getMaster] isBlock]} {
      lappend top_arrivals [::clock_arrival_at [[$load getInst] getName]/CLK]
    }
  }
}
set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mda_corr"} {
    puts [format "clock tree: %s/clk at %.3f ns, mean of %d top registers %.3f ns" \
      [$inst getName] [::clock_arrival_at [$inst getName]/clk] [llength $top_arrivals] $top_mean]
  }
}
