# Clock latency and skew across both levels, flat, one corner a session

set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
set_propagated_clock [all_clocks]

# Each time is midway between the early and late arrival of the rising edge,
# derates included, as sign-off takes a register's latency.
proc latency {pin clock} {
  with_output_to_variable text { report_arrival $pin }
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc level_of {name} {
  foreach instance $::partitions {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

proc spread {times} {
  set count [llength $times]
  if {!$count} {
    return "none"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  return [format "%5d sinks, %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $count \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}

proc mean {times} {
  return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

set lines {}
proc say {text} {
  lappend ::lines $text
  puts $text
}

# A top without its tree
# Before the tree the clock port drives every top register straight, so no
# latency that the timer gives there means anything.
set tree_limit 64
foreach clock {clk rp_clk} {
  set sinks [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $clock]] \
    -filter "direction == input && is_hierarchical == false"]
  if {[llength $sinks] > $tree_limit} {
    puts "FAIL clock report $corner: $clock drives [llength $sinks] cells straight from its port, so the top has no clock tree yet"
    exit 1
  }
}

# Register and SRAM clock pins
set srams {}
foreach cell [get_cells -hierarchical *] {
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    lappend srams [get_full_name $cell]
  }
}
set sram_pins {}
foreach sram $srams {
  foreach port {A B} {
    if {[llength [get_pins -quiet $sram/${port}_CLK]]} {
      lappend sram_pins $sram/${port}_CLK
    }
  }
}

set registers [all_registers -edge_triggered -clock_pins]
foreach clock {clk rp_clk} {
  array unset times
  foreach pin $registers {
    set name [get_full_name $pin]
    if {$name in $sram_pins} {
      continue
    }
    set time [latency $pin $clock]
    if {$time ne ""} {
      lappend times([level_of $name]) $time
      lappend times(all) $time
    }
  }
  if {![info exists times(all)]} {
    say "clock $corner $clock: reaches no register"
    continue
  }
  say "clock $corner $clock, registers of every level: [spread $times(all)]"
  foreach level [concat top $partitions] {
    if {[info exists times($level)]} {
      say [format "clock %s %s, %-7s registers: %s" $corner $clock $level [spread $times($level)]]
    }
  }

  # Partitions from their own clock pin
  # The view's figure is the partition's own sign-off latency, with the
  # driving cell of its SDC at the pin.
  if {$clock eq "clk"} {
    set top_mean [mean $times(top)]
    foreach instance $partitions {
      set entry [lindex [get_pins -of_objects [get_nets $instance/clk] -filter "direction == input && is_hierarchical == false"] 0]
      set at_pin [latency $entry clk]
      set inside [expr {[mean $times($instance)] - $at_pin}]
      say [format "clock %s clk, %s: %.3f ns at its pin (%s), %.3f ns inside, against %s ns in its own view, %+.3f ns from the top's mean" \
        $corner $instance $at_pin [get_full_name $entry] $inside $::env(FLAT_VIEW_LATENCY) [expr {[mean $times($instance)] - $top_mean}]]
    }
  }
}

# SRAM clocks against their launching registers
# The plan takes every SRAM clock about 0.5 ns ahead of the registers that
# drive its address, data and enables, to cover the SRAM's input hold.
foreach clock_pin $sram_pins {
  set sram [file dirname $clock_pin]
  set port [string index [file tail $clock_pin] 0]
  set inputs [get_pins -quiet [lmap group {ADDR DIN MEN WEN REN BM} { string cat $sram / ${port}_ $group * }]]
  set launch {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $start is_register_clock]} {
      set time [latency $start clk]
      if {$time ne ""} {
        lappend launch $time
      }
    }
  }
  set at_sram [latency [get_pins $clock_pin] clk]
  if {![llength $launch] || $at_sram eq ""} {
    say "clock $corner clk, $clock_pin: no launching register found"
    continue
  }
  say [format "clock %s clk, %-36s %.3f ns, %3d launching registers at %.3f ns mean, lead %.3f ns" \
    $corner $clock_pin $at_sram [llength $launch] [mean $launch] [expr {[mean $launch] - $at_sram}]]
}

set report [open $report_dir/clocks.rpt w]
puts $report [join $lines "\n"]
close $report
report_clock_skew -setup >> $report_dir/clocks.rpt
report_clock_skew -hold >> $report_dir/clocks.rpt
