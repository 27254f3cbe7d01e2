# Worst hold slack into each SRAM by port and pin group, at one corner
# (SRAM_HOLD_DB, SRAM_HOLD_SPEF, SRAM_HOLD_LIBS, SRAM_HOLD_SDC, SRAM_HOLD_CORNER)

foreach lib $::env(SRAM_HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(SRAM_HOLD_DB)
read_spef $::env(SRAM_HOLD_SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SRAM_HOLD_SDC)
set corner $::env(SRAM_HOLD_CORNER)

set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {![llength $srams]} {
  puts "FAIL no SRAM found"
  exit 1
}

# Every driver with a load must have its wires, in full. The banks' port A
# outputs drive nothing and are passed over.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
foreach line [split [string trim $annotation] "\n"] {
  set pin [get_pins -quiet [string trim $line]]
  if {[string match Found* $line] || ![llength $pin]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr missing
  }
}
if {$missing} {
  puts "FAIL $missing loaded drivers with missing or partial parasitics"
  exit 1
}

# Worst slack of a pin list, or "" where no path ends on any of them
proc worst_hold {pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Each SRAM, then every SRAM together
set groups {ADDR DIN BM MEN WEN REN}
foreach sram $srams {
  set name [get_full_name $sram]
  foreach port {A B} {
    foreach group $groups {
      set pins [get_pins -quiet -of_objects $sram -filter "name =~ ${port}_${group}*"]
      if {![llength $pins]} {
        continue
      }
      set worst [worst_hold $pins]
      dict lappend by_group ${port}_${group} {*}$pins
      if {$worst eq ""} {
        puts [format "sram hold %s: %s %s_%s, %d pins, no path" $corner $name $port $group [llength $pins]]
      } else {
        puts [format "sram hold %s: %s %s_%s, %d pins, worst %.3f ns" $corner $name $port $group [llength $pins] $worst]
      }
    }
  }
}
dict for {group pins} $by_group {
  set worst [worst_hold $pins]
  if {$worst eq ""} {
    puts [format "sram hold %s: all %s, %d pins, no path" $corner $group [llength $pins]]
  } else {
    puts [format "sram hold %s: all %s, %d pins, worst %.3f ns" $corner $group [llength $pins] $worst]
  }
}
