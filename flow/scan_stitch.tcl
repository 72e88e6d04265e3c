set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

source $::env(FLOW_DIR)/scan_common.tcl
source $::env(FLOW_DIR)/spares.tcl

# ORDER BY LOCATION
# A serpentine over 10 um bands from the south edge keeps neighbours in a chain close together. The
# chains are ordered again after the clock tree is built.
proc located {insts} {
  lmap inst $insts { list {*}[$inst getLocation] $inst }
}
set flops [scan_flops_by_clock]
set core_flops [serpentine [located [dict get $flops core_clock]] 10]
set register_flops [serpentine [located [dict get $flops register_clock]] 10]
set chains [cut_chains $register_flops $core_flops $chain_count]

# LOCKUP LATCH
# The core clock captures at the same edge that launches the last register-clock flop. A latch that is
# open while axil_clk is low holds that bit for half a cycle against the skew between the two trees.
set last_register [lindex $register_flops end]
set lockup {}
if {$last_register ne ""} {
  set lockup [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] scan_lockup_0]
  [$lockup findITerm CLK] connect [[$last_register findITerm CLK] getNet]
  lassign [$last_register getLocation] x y
  $lockup setLocation $x $y
  $lockup setPlacementStatus PLACED
  global_connect
}

# STITCH
set input_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  lappend input_nets [net_of $input_port "scan_in\[$chain\]"]
}
stitch_chains $chains $input_nets $register_flops $lockup $::env(SCAN_CHAIN_FILE)
global_connect

# PORT BUFFERS
# The flow buffered the ports before the chains existed, when the scan inputs drove nothing.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets "scan_in\[$chain\]"] \
    -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain
}
utl::info FLW 911 "Stitched [llength [concat {*}$chains]] scan flops into $chain_count chains of up to [llength [lindex $chains 0]]."
