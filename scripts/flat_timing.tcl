# Flat timing of mda_top with every partition copy linked in, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_stage $::env(FLAT_TOP_STAGE)
set report_dir $::env(FLAT_REPORTS)
set partitions $::env(FLAT_PARTITIONS)
file mkdir $report_dir

# Inputs
# A missing file fails here, before the timer reads anything, so that a
# partial design is never timed.
set missing {}
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_CORR_NETLIST FLAT_CORR_SPEF FLAT_SDC} {
  if {![file readable $::env($name)]} {
    lappend missing "$name ($::env($name))"
  }
}
foreach lib $::env(FLAT_LIBS) {
  if {![file readable $lib]} {
    lappend missing "library $lib"
  }
}
if {[llength $missing]} {
  puts "FAIL missing input: [join $missing {, }]"
  exit 1
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_CORR_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mda_top

foreach instance $partitions {
  if {[llength [get_cells -quiet $instance]] != 1} {
    puts "FAIL no partition instance $instance in mda_top"
    exit 1
  }
}

# Parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(FLAT_CORR_SPEF)
}
if {$top_stage eq "placed"} {
  puts "flat: the top is placed, not routed: its parasitics are a placement estimate and its clocks are ideal"
}

# Drivers without parasitics count only where they have a load. The banks'
# port A outputs and the unread input bits drive nothing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == false"]
  if {[llength $loads]} {
    lappend unannotated $name
  }
}
regexp {Found (\d+) partially} $annotation -> partial
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
puts "flat: [llength $unannotated] loaded drivers without parasitics, $partial in part (at most $unannotated_limit allowed)"

# Constraints
# The top's own SDC of the mode, the same file that its sign-off reads. The
# partitions take their clock and constraints from it. Behind the top's tree
# the port budgets count from the registers' mean clock arrival.
if {$top_stage eq "routed"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$top_stage eq "routed"} {
  set_propagated_clock [all_clocks]
}

if {[info exists ::flat_load_only]} {
  return
}

# Checks
# Reserved input bits that the RTL never reads show up as endpoints of their
# own; they are left out here as sign-off's structure check allows them.
with_output_to_variable setup_check { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
set unread {}
foreach line [split [string trim $setup_check] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    continue
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"
      && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
    lappend unread $name
    continue
  }
  incr unconstrained
}
if {[llength $unread]} {
  puts "flat: [llength $unread] unread input bits left out: [join $unread { }]"
}

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set summary [format "flat %s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns, %d unconstrained endpoints" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $unconstrained]
puts $summary

# Failing endpoints by level
set split {}
foreach side {max min} {
  set counts [dict create top 0]
  foreach instance $partitions {
    dict set counts $instance 0
  }
  foreach end [find_timing_paths -path_delay $side -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $end endpoint]]
    set level top
    foreach instance $partitions {
      if {[string match $instance/* $name]} {
        set level $instance
      }
    }
    dict incr counts $level
  }
  lappend split "[expr {$side eq "max" ? "setup" : "hold"}] [join [lmap {level count} $counts { string cat $level " " $count }] {, }]"
}
set split "flat $mode $corner failing endpoints: [join $split {; }]"
puts $split

# Worst paths
set report [open $report_dir/paths.rpt w]
puts $report $summary
puts $report $split
close $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report_dir/paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report_dir/paths.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report_dir/paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} >> $report_dir/paths.rpt
foreach instance $partitions {
  report_checks -path_delay max -through [get_pins $instance/*] -fields {fanout} >> $report_dir/paths.rpt
  report_checks -path_delay min -through [get_pins $instance/*] -fields {fanout} >> $report_dir/paths.rpt
}

# Partition boundary
# Each port is measured at the partition's own cell on it: the first loads of
# an input and the driver of an output. An input's figure is its latest
# arrival, and an output's the part of the period that the top takes after
# it, both from the mean clock arrival at the partition's registers, so that
# they read as the input and output delays of the partition's own SDC.
proc clock_arrival {pin} {
  with_output_to_variable text { report_arrival $pin }
  if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc clock_uncertainty {side through} {
  with_output_to_variable text { report_checks -path_delay $side -through $through -format full }
  if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> value]} {
    return [expr {abs($value)}]
  }
  return 0.0
}

proc interface_of {port} {
  if {[regexp {^(pt|rd_a|rd_b|pk)_} $port -> name]} {
    return ${name}_
  }
  if {[string match scan_* $port]} {
    return scan_
  }
  return $port
}

set period [get_property [get_clocks clk] period]
set far 1.0e20
set table [open $report_dir/boundary.tsv w]
puts $table "instance\tport\tdirection\tcell pin\tlate figure (ns)\tearly figure (ns)\tsetup slack (ns)\thold slack (ns)"
array unset worst
foreach instance $partitions {
  set mean 0.0
  if {$top_stage eq "routed"} {
    set times {}
    foreach pin [all_registers -clock_pins] {
      if {[string match $instance/* [get_full_name $pin]]} {
        set time [clock_arrival $pin]
        if {$time ne ""} {
          lappend times $time
        }
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  puts [format "flat: %s registers' mean clock arrival %.3f ns" $instance $mean]

  foreach port_pin [get_pins $instance/*] {
    set port [get_property $port_pin name]
    set direction [get_property $port_pin direction]
    if {$port eq "clk"} {
      continue
    }
    set inner [get_nets -quiet $instance/$port]
    if {![llength $inner]} {
      continue
    }
    set cells [get_pins -quiet -of_objects $inner -filter "direction == $direction && is_hierarchical == false"]
    if {![llength $cells]} {
      continue
    }
    set late -$far
    set late_pin [lindex $cells 0]
    set early $far
    set setup_slack $far
    set hold_slack $far
    foreach cell_pin $cells {
      set setup_slack [expr {min($setup_slack, [get_property $cell_pin slack_max])}]
      set hold_slack [expr {min($hold_slack, [get_property $cell_pin slack_min])}]
      if {$direction eq "input"} {
        set arrival [get_property $cell_pin arrival_max]
        if {abs($arrival) < $far && $arrival - $mean > $late} {
          set late [expr {$arrival - $mean}]
          set late_pin $cell_pin
        }
        set early [expr {min($early, [get_property $cell_pin arrival_min] - $mean)}]
      } else {
        if {![info exists setup_uncertainty]} {
          set setup_uncertainty [clock_uncertainty max $cell_pin]
          set hold_uncertainty [clock_uncertainty min $cell_pin]
        }
        set required [get_property $cell_pin required_max]
        if {abs($required) < $far} {
          set late [expr {max($late, $period + $mean - $setup_uncertainty - $required)}]
        }
        set required [get_property $cell_pin required_min]
        if {abs($required) < $far} {
          set early [expr {min($early, $mean + $hold_uncertainty - $required)}]
        }
      }
    }
    if {abs($late) >= $far && abs($early) >= $far} {
      continue
    }
    puts $table [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $instance $port $direction \
      [get_full_name $late_pin] $late $early $setup_slack $hold_slack]

    set key "[interface_of $port] $direction"
    foreach {item value} [list late $late early $early setup $setup_slack hold $hold_slack] {
      set sign [expr {$item eq "late" ? 1 : -1}]
      if {abs($value) >= $far} {
        continue
      }
      if {![info exists worst($key,$item)] || $sign * $value > $sign * [lindex $worst($key,$item) 0]} {
        set worst($key,$item) [list $value $instance/$port]
      }
    }
  }
}
close $table

# Worst figure of each interface over every copy
# A proposed budget is the late figure with a margin, rounded up to 0.1 ns,
# and the early figure less a margin, rounded down to 0.05 ns and not below 0.
set budget_late $::env(FLAT_BUDGET_LATE)
set budget_early $::env(FLAT_BUDGET_EARLY)
set margin_late $::env(FLAT_MARGIN_LATE)
set margin_early $::env(FLAT_MARGIN_EARLY)
set format "%-10s %-6s %8s %8s %8s %8s %9s %9s  %s"
set lines [list [format $format interface dir late early setup hold "new late" "new early" "worst port (late)"]]
foreach key [lsort [lmap name [array names worst *,late] { lindex [split $name ,] 0 }]] {
  set row [list [lindex $key 0] [lindex $key 1]]
  foreach item {late early setup hold} {
    lappend row [expr {[info exists worst($key,$item)] ? [format %.3f [lindex $worst($key,$item) 0]] : "-"}]
  }
  lappend row [format %.1f [expr {ceil(([lindex $worst($key,late) 0] + $margin_late) * 10.0 - 1e-6) / 10.0}]]
  lappend row [expr {[info exists worst($key,early)]
    ? [format %.2f [expr {max(0.0, floor(([lindex $worst($key,early) 0] - $margin_early) * 20.0 + 1e-6) / 20.0)}]] : "-"}]
  lappend lines [format $format {*}$row [lindex $worst($key,late) 1]]
}
set boundary [open $report_dir/boundary.rpt w]
puts $boundary "Partition ports in $mode at the $corner corner, against budgets of $budget_late ns late and $budget_early ns early,"
puts $boundary "with margins of $margin_late ns late and $margin_early ns early in the proposed ones"
puts $boundary [join $lines "\n"]
close $boundary
puts [join $lines "\n"]

# Verdict
set faults {}
if {[llength $unannotated] > $unannotated_limit || $partial > $unannotated_limit} {
  lappend faults "[llength $unannotated] loaded drivers without parasitics and $partial in part, over $unannotated_limit"
  puts "flat: for example [lrange $unannotated 0 4]"
}
if {$unconstrained} {
  lappend faults "$unconstrained unconstrained endpoints"
  puts $setup_check
}
if {$setup_wns < 0} {
  lappend faults [format "setup WNS %.3f ns" $setup_wns]
}
if {$hold_wns < 0} {
  lappend faults [format "hold WNS %.3f ns" $hold_wns]
}
if {[llength $faults]} {
  puts "FAIL flat $mode $corner: [join $faults {, }]"
  exit 1
}
puts "PASS flat $mode $corner"
