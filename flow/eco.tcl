set platform $::env(PLATFORM_DIR)
set threads $::env(ECO_THREADS)
set_thread_count $threads

# LIBRARIES AND DATABASE
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
      read_liberty -corner $corner $library
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
source $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# START STATE
# Every cell of the frozen layout keeps its place. The lists let the script prove that at the end.
set frozen_places {}
foreach inst [$block getInsts] {
  dict set frozen_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set fill_masters {}
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    dict set fill_masters [[$inst getMaster] getName] 1
  }
}
set fill_masters [dict keys $fill_masters]

# NETLIST EDIT PROCEDURES
# The generated patch calls these. Every net whose pins change is kept in touched_nets, so that
# its wires are routed again.
set touched_nets {}
set new_insts {}
set removed_insts {}

proc touch {net} {
  global touched_nets
  if {$net ne "NULL" && [lsearch -exact $touched_nets $net] < 0} {
    lappend touched_nets $net
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

proc eco_existing {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the database"
  }
  return $net
}

proc eco_output {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [eco_net "${inst_name}_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

proc eco_gate {name master_name} {
  global new_insts
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  lappend new_insts [odb::dbInst_create [ord::get_db_block] $master $name]
}

proc eco_connect {inst_name pin net} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# A new flop takes the clock and scan enable of the flop that it follows in the chain, and the scan
# input of that flop's successor, which it now drives.
proc eco_flop {name master_name after next} {
  global new_insts
  set block [ord::get_db_block]
  set reference [find_inst $after]
  set master [[ord::get_db] findMaster $master_name]
  set flop [odb::dbInst_create $block $master $name]
  lappend new_insts $flop
  eco_connect $name CLK [[$reference findITerm CLK] getNet]
  eco_connect $name SE [[$reference findITerm SE] getNet]
  set following [$block findInst $next]
  if {$following ne "NULL"} {
    set scan_pin [$following findITerm [expr {[string match DLL* [[$following getMaster] getName]] ? "D" : "SI"}]]
    set scan_net [$scan_pin getNet]
    touch $scan_net
    $scan_pin disconnect
  } else {
    set port [$block findBTerm $next]
    if {$port eq "NULL"} {
      error "eco: $next is neither a cell nor a port"
    }
    set scan_net [$port getNet]
    touch $scan_net
    $port disconnect
  }
  eco_connect $name SI $scan_net
  set output [eco_output $name QN]
  if {$following ne "NULL"} {
    $scan_pin connect $output
  } else {
    $port connect $output
  }
}

proc eco_remove {name} {
  global removed_insts
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      touch $net
    }
  }
  lappend removed_insts $name
  odb::dbInst_destroy $inst
}

# ROUTING STATE BEFORE THE EDIT
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# NETLIST EDIT
source $::env(ECO_PATCH)

# Nets left with no load or no driver by the removed gates go too.
set kept_nets {}
foreach net $touched_nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    lappend kept_nets $net
  }
}
set touched_nets $kept_nets
foreach net $touched_nets {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  incr drivers [llength [$net getBTerms]]
  if {$drivers != 1} {
    error "eco: net [$net getName] has $drivers drivers after the edit"
  }
}
global_connect
utl::info ECO 1 "Added [llength $new_insts] cells, removed [llength $removed_insts], [llength $touched_nets] nets touched."

# PLACEMENT
# Each new cell starts at the mean of the cells it connects to. Fill is taken out only around those
# points, every other cell is locked, and the legalizer then moves only the new cells.
set units [$block getDbUnitsPerMicron]
set targets {}
for {set pass 0} {$pass < 10 && [dict size $targets] < [llength $new_insts]} {incr pass} {
  foreach inst $new_insts {
    if {[dict exists $targets $inst]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[lsearch -exact $new_insts $peer] < 0} {
          lassign [$peer getLocation] x y
        } elseif {[dict exists $targets $peer]} {
          lassign [dict get $targets $peer] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      dict set targets $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
if {[dict size $targets] < [llength $new_insts]} {
  error "eco: some new cells connect to no placed cell"
}
foreach inst $new_insts {
  lassign [dict get $targets $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set margin_x [expr {int($::env(ECO_FILL_MARGIN_X_UM) * $units)}]
set margin_y [expr {int($::env(ECO_FILL_MARGIN_Y_UM) * $units)}]
set removed_fill {}
foreach inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach {target location} $targets {
    lassign $location x y
    if {[$box xMax] > $x - $margin_x && [$box xMin] < $x + $margin_x &&
        [$box yMax] > $y - $margin_y && [$box yMin] < $y + $margin_y} {
      lappend removed_fill [$inst getName]
      odb::dbInst_destroy $inst
      break
    }
  }
}
utl::info ECO 2 "Removed [llength $removed_fill] fill cells around the new cells."

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# TIMING REPAIR ON THE CHANGED NETS
# Every frozen cell and every net that the edit left alone is untouchable, so that repair can only
# size and buffer the new logic.
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[dict exists $frozen_places [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[lsearch -exact $touched_nets $net] < 0} {
    $net setDoNotTouch 1
  }
}
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -hold -hold_margin $::env(ECO_HOLD_MARGIN) -repair_tns 100
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set new_names {}
foreach inst [$block getInsts] {
  if {![dict exists $frozen_places [$inst getName]]} {
    lappend new_names [$inst getName]
  }
}
write_db $::env(ECO_PLACED)

# FROZEN PLACEMENT
set moved 0
foreach {name place} $frozen_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    utl::warn ECO 3 "$name moved"
    incr moved
  }
}
if {$moved > 0} {
  error "eco: $moved frozen cells moved"
}

# ROUTING
# Nets whose pins changed lose their wires and are routed again. The clock leaves that gained a
# flop are among them.
foreach name $new_names {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      touch $net
    }
  }
}
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# FILL
filler_placement $fill_masters
global_connect
check_placement -verbose
write_db $::env(ECO_ROUTED)

# RECORD
set report [open $::env(ECO_REPORTS)/eco_cells.txt w]
puts $report "added [llength $new_names]"
foreach name [lsort $new_names] {
  puts $report "  $name"
}
puts $report "removed [llength $removed_insts]"
foreach name [lsort $removed_insts] {
  puts $report "  $name"
}
puts $report "fill removed [llength $removed_fill]"
puts $report "nets rerouted [llength $touched_nets]"
foreach net [lsort [lmap net $touched_nets { $net getName }]] {
  puts $report "  $net"
}
close $report
