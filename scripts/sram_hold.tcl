# Worst hold slack on each group of SRAM input pins, from a sign-off run's
# layout and parasitics (SRAM_HOLD_DB, SRAM_HOLD_SPEF, SRAM_HOLD_LIBS, SRAM_HOLD_SDC)

foreach lib $::env(SRAM_HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(SRAM_HOLD_DB)
read_spef $::env(SRAM_HOLD_SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SRAM_HOLD_SDC)

# Pin groups of every SRAM
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {![llength $srams]} {
  puts "FAIL no SRAM found"
  exit 1
}
foreach group {ADDR DIN BM MEN WEN REN} {
  foreach port {A B} {
    set pins [get_pins -quiet -of_objects $srams -filter "name =~ ${port}_${group}*"]
    if {![llength $pins]} {
      continue
    }
    set worst 1e9
    foreach pin $pins {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst == 1e9} {
      puts [format "sram hold %s: %s_%s, %d pins, tied, no path" $::env(SRAM_HOLD_CORNER) $port $group [llength $pins]]
    } else {
      puts [format "sram hold %s: %s_%s, %d pins, worst %.3f ns" $::env(SRAM_HOLD_CORNER) $port $group [llength $pins] $worst]
    }
  }
}
