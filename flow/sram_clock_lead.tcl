# SRAM BRANCHES LED FOR HOLD
# Each branch takes the latest tap and buffer from which its macro meets hold at the fast corner without
# repair. The target is the flow's hold margin plus an allowance for how much earlier the extracted layout
# clocks the launching registers against the macro than this placement estimate does. Setup into the macro,
# the read out of it and its gate's enable are judged at the slow corner after setup repair, and a branch
# that misses the setup margin there moves later, so that hold repair covers the rest.
set sram_hold_target [expr {$::env(HOLD_SLACK_MARGIN) + $::env(SRAM_HOLD_ALLOWANCE)}]
set sram_branch_cells {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

# The stage sources this file inside a procedure, so the branches pass by value.
proc branch_setting {branch index} {
  lassign [lindex [dict get $branch settings] $index] level cell
  [dict get $branch buffer] swapMaster [[ord::get_db] findMaster $cell]
  tap $branch $level
  dict set branch index $index
  dict set branch level $level
  return $branch
}

proc macro_late_arrival {sram_name corner} {
  return [lindex [::sram_trace::arrival "[string map {\\ ""} $sram_name]/clk" $corner] 1]
}

# Worst hold slack at the fast corner from the registers that launch into the macro.
proc launch_hold_slack {sram_name branch} {
  set registers [lmap name [dict get $branch launch] {
    set inst [[ord::get_db_block] findInst $name]
    if {[[$inst getMaster] isBlock]} continue
    clock_pin_name $name
  }]
  set inputs [concat {*}[dict values [sram_pin_groups $sram_name]]]
  set paths [find_timing_paths -from [get_pins $registers] -to $inputs -path_delay min -corner fast]
  if {![llength $paths]} {
    error "no hold path from a register into $sram_name"
  }
  return [get_property [lindex $paths 0] slack]
}

# SETTINGS
# Every tap with every buffer cell, measured at both corners and sorted from the latest at the fast corner.
set most_taps [tcl::mathfunc::max {*}[lmap {sram_name branch} $branches { llength [dict get $branch taps] }]]
set measured {}
for {set level 0} {$level < $most_taps} {incr level} {
  foreach cell $sram_branch_cells {
    dict for {sram_name branch} $branches {
      if {$level < [llength [dict get $branch taps]]} {
        [dict get $branch buffer] swapMaster [[ord::get_db] findMaster $cell]
        tap $branch $level
      }
    }
    global_connect
    estimate_parasitics -placement
    dict for {sram_name branch} $branches {
      if {$level < [llength [dict get $branch taps]]} {
        dict lappend measured $sram_name [list $level $cell [macro_late_arrival $sram_name fast] \
          [macro_late_arrival $sram_name slow]]
      }
    }
  }
}
dict for {sram_name settings} $measured {
  dict set branches $sram_name settings [lsort -real -decreasing -index 2 $settings]
}

# HOLD AT THE FAST CORNER
# From the latest setting, each round moves an open branch to the first setting whose arrival is early
# enough by the slack still missing, and the branch settles once its launching registers meet the target.
dict for {sram_name branch} $branches {
  dict set branches $sram_name index 0
}
set rounds 0
while {1} {
  dict for {sram_name branch} $branches {
    if {![dict get $branch settled]} {
      dict set branches $sram_name [branch_setting $branch [dict get $branch index]]
    }
  }
  global_connect
  estimate_parasitics -placement
  set open 0
  dict for {sram_name branch} $branches {
    if {[dict get $branch settled]} {
      continue
    }
    set settings [dict get $branch settings]
    set index [dict get $branch index]
    lassign [lindex $settings $index] level cell fast slow
    set slack [launch_hold_slack $sram_name $branch]
    puts [format "SRAM lead round %d: %s tap %d %s, fast corner %.1f ps, hold %.1f ps for %.1f" $rounds $sram_name \
      $level $cell $fast $slack $sram_hold_target]
    if {$slack >= $sram_hold_target || $index == [llength $settings] - 1} {
      dict set branches $sram_name settled 1
      continue
    }
    set wanted [expr {$fast - ($sram_hold_target - $slack)}]
    set next [expr {$index + 1}]
    while {$next < [llength $settings] - 1 && [lindex $settings $next 2] > $wanted} {
      incr next
    }
    dict set branches $sram_name index $next
    incr open
  }
  incr rounds
  if {!$open} {
    break
  }
}
dict for {sram_name branch} $branches {
  set gate_name [string map {\\ ""} [[dict get $branch gate] getName]]
  set inputs [concat {*}[dict values [sram_pin_groups $sram_name]]]
  dict set branches $sram_name slow [list [worst_setup $inputs] [worst_setup [get_pins $gate_name/ENA]]]
}

# SETUP AT THE SLOW CORNER, AFTER REPAIR
# A branch whose inputs or gate enable miss the margin takes the first later setting whose slow-corner
# arrival makes up the slack still missing, and setup repair runs again. The read out of the macro only
# gains from an earlier clock, so a miss there stops the stage.
proc sram_lead_setup_after_repair {branches margin} {
  while {1} {
    set changed 0
    dict for {sram_name branch} $branches {
      set name [string map {\\ ""} $sram_name]
      set gate_name [string map {\\ ""} [[dict get $branch gate] getName]]
      set data_slack [worst_setup [concat {*}[dict values [sram_pin_groups $sram_name]]]]
      set enable_slack [worst_setup [get_pins $gate_name/ENA]]
      set paths [find_timing_paths -from [get_pins $name/clk] -path_delay max -corner slow]
      set read_slack [get_property [lindex $paths 0] slack]
      set settings [dict get $branch settings]
      set index [dict get $branch index]
      lassign [lindex $settings $index] level cell fast slow
      dict set branches $sram_name slow [list $data_slack $enable_slack]
      puts [format "SRAM lead setup: %s tap %d %s, slow corner %.1f ps, setup %.1f ps at the inputs, %.1f ps at\
        the gate and %.1f ps on the read" $sram_name $level $cell $slow $data_slack $enable_slack $read_slack]
      if {$read_slack < $margin} {
        error "the read out of $sram_name misses the setup margin by [expr {$margin - $read_slack}] ps"
      }
      set missing [expr {$margin - min($data_slack, $enable_slack)}]
      if {$missing <= 0 || $index == 0} {
        continue
      }
      set next [expr {$index - 1}]
      while {$next > 0 && [lindex $settings $next 3] < $slow + $missing} {
        incr next -1
      }
      dict set branches $sram_name [branch_setting $branch $next]
      set changed 1
    }
    if {!$changed} {
      return $branches
    }
    estimate_parasitics -placement
    repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin $::env(SETUP_SLACK_MARGIN)
  }
}
