# SRAM CLOCK GATES
# Each SRAM is clocked through its own gate, whose output net carries the SRAM clock pin alone. The tree
# builder would treat the gate as a sink of the register tree and place it anywhere on it. Its clock
# input comes off the net here, so that the gated net is left out of the tree, and it is fed once the
# tree is built from beside the nearest register leaf. The gate drives 25 fF of clock pin on its own,
# so it becomes the kit's strongest gate (34 ps of slew at the typical corner, against 60) and is placed
# beside the pin.
global sram_clock_gates
set sram_clock_gates {}
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set pin [$sram findITerm clk]
  set gated [$pin getNet]
  set gate ""
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$gated getITerms]] != 2} {
    error "the clock pin of [$sram getName] is not driven by a gate of its own"
  }
  set clock_in [$gate findITerm CLK]
  dict set sram_clock_gates [$gate getName] [list [$sram getName] [[$clock_in getNet] getName]]
  $clock_in disconnect
  $gate swapMaster $gate_master
  $gated setSigType CLOCK

  lassign [$pin getAvgXY] found x y
  set box [$sram getBBox]
  set outward [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -4 : 4}]
  $gate setLocation [expr {$x + $outward * $dbu}] $y
  $gate setPlacementStatus PLACED
}
if {[dict size $sram_clock_gates] != $::env(SRAM_COUNT)} {
  error "found [dict size $sram_clock_gates] SRAM clock gates, not $::env(SRAM_COUNT)"
}
detailed_placement
