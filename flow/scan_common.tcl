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

# Scan flops by the clock port behind them: {core_clock {...} register_clock {...}}.
proc scan_flops_by_clock {} {
  set flops {core_clock {} register_clock {}}
  foreach inst [[ord::get_db_block] getInsts] {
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
  return $flops
}

# A serpentine over bands of the given height from the south edge. Items are {x y payload}.
proc serpentine {items band_um} {
  set band [expr {int($band_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    set row [expr {int($y) / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $payload]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# The register-clock flops start chain 0, so every chain ends on a core flop. The core flops are cut
# into pieces that bring all chains to the same length.
proc cut_chains {register_flops core_flops chain_count} {
  set total [expr {[llength $core_flops] + [llength $register_flops]}]
  set length [expr {($total + $chain_count - 1) / $chain_count}]
  set first_piece [expr {max(1, $length - [llength $register_flops])}]
  set rest_length [expr {([llength $core_flops] - $first_piece + $chain_count - 2) / ($chain_count - 1)}]
  set chains [list [concat $register_flops [lrange $core_flops 0 $first_piece-1]]]
  for {set chain 1} {$chain < $chain_count} {incr chain} {
    set start [expr {$first_piece + ($chain - 1) * $rest_length}]
    lappend chains [lrange $core_flops $start [expr {$start + $rest_length - 1}]]
  }
  return $chains
}

# Connects each chain from its input net through the flops to its scan_out port, passes chain 0 through
# the lockup latch after the last register-clock flop, and writes the chain file.
proc stitch_chains {chains input_nets register_flops lockup file_name} {
  set block [ord::get_db_block]
  set last_register [lindex $register_flops end]
  set record [open $file_name w]
  puts $record "# chain scan_in scan_out flops, then the cells in shift order by their DEF names; each flop passes on\n# the inverse of its scan input (QN)"
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    puts $record "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
    set previous [lindex $input_nets $chain]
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
    set old_net [$output_port getNet]
    if {$old_net ne "NULL"} {
      $output_port disconnect
      if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        set tie [[lindex [$old_net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $old_net
        }
      }
    }

    # The last flop may also drive logic, so the port gets a buffer of its own beside the pin.
    set buffer [$block findInst scan_out_buffer_$chain]
    if {$buffer eq "NULL"} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
      [$buffer findITerm Y] connect [odb::dbNet_create $block scan_out_buffered_$chain]
      set pin_box [[lindex [$output_port getBPins] 0] getBBox]
      set core [$block getCoreArea]
      set x [expr {max([$core xMin], min([$core xMax], [$pin_box xMin]))}]
      set y [expr {max([$core yMin], min([$core yMax], [$pin_box yMin]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous
    $output_port connect [[$buffer findITerm Y] getNet]
  }
  close $record
}
