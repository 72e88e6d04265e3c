set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

# The clock port behind a register, traced back through clock gates, buffers and inverters.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# REGISTERS BY CLOCK
set flops {core_clock {} register_clock {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  switch $root {
    clk { dict lappend flops core_clock $inst }
    axil_clk { dict lappend flops register_clock $inst }
    default { error "scan flop [$inst getName] has no clock port behind it" }
  }
}

# ORDER BY LOCATION
# A serpentine over 10 um bands from the south edge keeps neighbours in a chain close together.
proc serpentine {insts} {
  set band [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}
set core_flops [serpentine [dict get $flops core_clock]]
set register_flops [serpentine [dict get $flops register_clock]]

# CHAINS
# The register-clock flops start chain 0, so every chain ends on a core flop. The core flops are cut
# into pieces that bring all chains to the same length.
set total [expr {[llength $core_flops] + [llength $register_flops]}]
set length [expr {($total + $chain_count - 1) / $chain_count}]
set first_piece [expr {max(1, $length - [llength $register_flops])}]
set rest_length [expr {([llength $core_flops] - $first_piece + $chain_count - 2) / ($chain_count - 1)}]
set chains [list [concat $register_flops [lrange $core_flops 0 $first_piece-1]]]
for {set chain 1} {$chain < $chain_count} {incr chain} {
  set start [expr {$first_piece + ($chain - 1) * $rest_length}]
  lappend chains [lrange $core_flops $start [expr {$start + $rest_length - 1}]]
}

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
set record [open $::env(SCAN_CHAIN_FILE) w]
puts $record "# chain scan_in scan_out flops, then the cells in shift order by their DEF names; each flop passes on\n# the inverse of its scan input (QN)"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set input_net [$input_port getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $input_net
  }
  puts $record "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
  set previous $input_net
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set domain [expr {$inst in $register_flops ? "axil_clk" : "clk"}]
    puts $record "  [$inst getName] $domain"
    set previous [net_of [$inst findITerm QN] "[$inst getName]_scan"]
    if {$inst eq $last_register} {
      [$lockup findITerm D] connect $previous
      set previous [net_of [$lockup findITerm Q] scan_lockup_0_q]
      puts $record "  [$lockup getName] axil_clk lockup"
    }
  }

  # The RTL ties scan_out low, and the tie cell goes once nothing else reads it.
  set tie_net [$output_port getNet]
  if {$tie_net ne "NULL"} {
    $output_port disconnect
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $output_port connect $previous
}
close $record

# PORT BUFFERS
# The flow buffered the ports before the chains existed, when the scan inputs drove nothing.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets "scan_in\[$chain\]"] \
    -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain
}
utl::info FLW 911 "Stitched $total scan flops into $chain_count chains of up to $length."
