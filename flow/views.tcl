set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set suffix [string tolower $corner]

# LIBRARIES
# One corner a session, so that the other corner's clock-to-output cannot leak into this view. The files are
# the platform's own set, because the kit also ships a later SIMPLE_RVT_FF file whose delays would win.
foreach vt {RVT LVT SLVT} {
  foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
      SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt $corner]
  }
}
foreach macro $::env(SRAM_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(VIEW_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# TIMER SETTINGS
# The model must be timed as sign-off times the netlist, so the hook in VIEW_HOOK turns off the timer's own
# settings that sign-off lacks. Without it, the early delay of an enable mux that takes the enable on two
# inputs is shortened, and the hold arcs of the AXI4-Lite valid inputs come out 6 ps pessimistic.
if {[info exists ::env(VIEW_HOOK)] && $::env(VIEW_HOOK) ne ""} {
  source $::env(VIEW_HOOK)
}

# PARASITICS
# Extracted wires reach the timer through the SPEF file. One set of extraction rules serves both corners, so
# the fast session reads the file that the slow one wrote.
set spef $out/getxo_ete.spef
if {$corner eq "SS"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# TIMING MODEL
write_timing_model -library_name getxo_ete_$suffix $out/getxo_ete_$suffix.lib

# CLOCK ARRIVAL
# The hand-off constraints give the port budgets against the register that the sign-off constraints pick near
# the mean arrival, and they need its early and late arrival as numbers. The drivers go back on first,
# because sign-off times the clock ports with them.
read_sdc $::env(VIEW_DRIVERS)
set record [open $::env(VIEW_ARRIVAL) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {[llength $words] != 4} {
    error "the sign-off constraints give $name no reference register: $words"
  }
  set reference [lindex $words end]
  with_output_to_variable text [list report_arrival -digits 3 $reference]
  if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $name at [get_full_name $reference]"
  }
  puts $record "$corner $name [mean_clock_arrival $name] $early $late [get_full_name $reference]"
}
close $record

if {$corner ne "SS"} {
  exit
}

# ABSTRACT
# Every routing layer below the supply pins is blocked over the whole die. The pins are the only shapes on
# their own layer, so it stays open for the chip's grid, and implant layers get no blockage.
set block [ord::get_db_block]
set supply_level 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set supply_level [expr {max($supply_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
if {$supply_level == 0} {
  error "the block has no supply pins"
}
write_abstract_lef -bloat_occupied_layers $out/getxo_ete.lef.full
set source [open $out/getxo_ete.lef.full]
set lef [open $out/getxo_ete.lef w]
set in_obstruction 0
set keep 1
while {[gets $source line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set keep 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer_name]} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set level [$layer getRoutingLevel]
    set keep [expr {[$layer getType] eq "ROUTING" && $level > 0 && $level < $supply_level}]
  }
  if {$keep} {
    puts $lef $line
  }
}
close $source
close $lef
file delete $out/getxo_ete.lef.full

# SCAN NETLIST
# Taps, fill and decaps have no function and no Liberty view.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/getxo_ete.v
