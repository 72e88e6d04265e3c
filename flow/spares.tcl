set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# CLUSTER CONTENTS
# Gates are {cell vt count}. Grid clusters stand among the core's 800 ps paths and take LVT logic. The
# register clusters serve axil_clk logic and the short interrupt paths, so RVT is enough there. BUFx2
# stays RVT everywhere, since it also serves as a hold delay.
set core_gates {
  {NAND2x1 L 2} {NOR2x1 L 2} {AOI21x1 L 1} {OAI21x1 L 1} {AOI22x1 L 1} {AO22x1 L 1} {XOR2x1 L 1}
  {INVx2 L 2} {BUFx2 R 1} {BUFx4 L 1}
}
set register_gates {
  {NAND2x1 R 2} {NOR2x1 R 2} {AOI21x1 R 1} {OAI21x1 R 1} {AOI22x1 R 1} {AO22x1 R 1} {XOR2x1 R 1}
  {INVx2 R 2} {BUFx2 R 1} {BUFx4 R 1}
}
# A derivative may give its register clusters more of some gates.
if {[info exists ::env(SPARE_REGISTER_GATES)]} {
  set register_gates $::env(SPARE_REGISTER_GATES)
}
set core_flops {clk 2}
# A level may give its grid clusters fewer flops, since a change takes its registers from the register clusters.
if {[info exists ::env(SPARE_GRID_FLOPS)]} {
  set core_flops $::env(SPARE_GRID_FLOPS)
}
set register_flops {clk 2 axil_clk 3}
set grid_pitch 18.0           ;# um
set ::tie_fanout 16

# KEEP-OUTS
# No spare stands in a macro's halo, or in the rows beside an SRAM clock pin, where its clock gate and
# the gate's feed buffer are placed (4 and 7 um out from the pin).
set ::keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend ::keep_outs [list [expr {[$box xMin] - 3 * $dbu}] [expr {[$box yMin] - 3 * $dbu}] \
    [expr {[$box xMax] + 3 * $dbu}] [expr {[$box yMax] + 3 * $dbu}]]
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  if {!$found} {
    error "no clock pin location on [$inst getName]"
  }
  lappend ::keep_outs [list [expr {$pin_x - 12 * $dbu}] [expr {$pin_y - 3 * $dbu}] \
    [expr {$pin_x + 12 * $dbu}] [expr {$pin_y + 3 * $dbu}]]
}

proc kept_out {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach box $::keep_outs {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min - 5 * $dbu && $x < $x_max && $y > $y_min - 0.6 * $dbu && $y < $y_max} {
      return 1
    }
  }
  return 0
}

# A grid point that falls in a keep-out moves to the nearest free point within 8 um.
proc free_point {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach step {0 4 8} {
    foreach {dx dy} [list 0 0 $step 0 -$step 0 0 $step 0 -$step $step $step -$step -$step $step -$step -$step $step] {
      set point_x [expr {$x + $dx * $dbu}]
      set point_y [expr {$y + $dy * $dbu}]
      if {![kept_out $point_x $point_y]} {
        return [list $point_x $point_y]
      }
    }
  }
  return {}
}

# Scan enable of the scan flop nearest to a point, so that a spare joins the scan-enable tree locally.
set ::scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend ::scan_flops $inst
  }
}
proc nearest_scan_enable {x y} {
  set best NULL
  set best_distance 0
  foreach inst $::scan_flops {
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [[$best findITerm SE] getNet]
}

# ONE CLUSTER
# Cells are laid out two rows high from the given point, and detailed placement legalizes them. Every
# input sits on a tie cell of the cluster, so that a metal change can free any one of them.
proc place_cluster {name x y gates flops} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [expr {int(0.27 * $dbu)}]
  set row_width [expr {5 * $dbu}]
  set offset 0
  set row 0
  set cells {}

  foreach gate $gates {
    lassign $gate cell vt count
    set master [$db findMaster ${cell}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "no spare cell ${cell}_ASAP7_75t_$vt"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [odb::dbInst_create $block $master ${name}_[string tolower $cell]_$index]
    }
  }
  set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
  set flop_cells {}
  foreach {clock count} $flops {
    set suffix [expr {$clock eq "clk" ? "core" : "register"}]
    set clock_net [[$block findBTerm $clock] getNet]
    for {set index 0} {$index < $count} {incr index} {
      set flop [odb::dbInst_create $block $flop_master ${name}_flop_${suffix}_$index]
      [$flop findITerm CLK] connect $clock_net
      [$flop findITerm SE] connect [nearest_scan_enable $x $y]
      lappend flop_cells $flop
    }
  }

  set inputs {}
  foreach inst [concat $cells $flop_cells] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
        lappend inputs $iterm
      }
    }
  }
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
  set ties {}
  for {set start 0} {$start < [llength $inputs]} {incr start $::tie_fanout} {
    set index [llength $ties]
    set tie [odb::dbInst_create $block $tie_master ${name}_tie_$index]
    set net [odb::dbNet_create $block ${name}_low_$index]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs $start [expr {$start + $::tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend ties $tie
  }

  foreach inst [concat $ties $cells $flop_cells] {
    $inst setLocation [expr {int($x + $offset)}] [expr {int($y + $row * $row_height)}]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [[$inst getMaster] getWidth]}]
    if {$offset > $row_width} {
      set offset 0
      incr row
    }
  }

  # Repair and the scan-order clean-up would remove gates and ties with open outputs. The flops stay
  # free, because the tree builder stops on a sink that may not be touched.
  foreach inst [concat $ties $cells] {
    $inst setDoNotTouch 1
  }
  return [expr {[llength $cells] + [llength $flop_cells] + [llength $ties]}]
}

# GRID
set clusters 0
set spare_cells 0
set half [expr {$grid_pitch / 2 * $dbu}]
set pitch [expr {$grid_pitch * $dbu}]
set column 0
for {set x [expr {[$core xMin] + $half}]} {$x < [$core xMax] - 3 * $dbu} {set x [expr {$x + $pitch}]} {
  set line 0
  for {set y [expr {[$core yMin] + $half}]} {$y < [$core yMax] - 3 * $dbu} {set y [expr {$y + $pitch}]} {
    set point [free_point $x $y]
    if {[llength $point]} {
      incr spare_cells [place_cluster [format spare_g%02d%02d $column $line] {*}$point $core_gates $core_flops]
      incr clusters
    }
    incr line
  }
  incr column
}

# REGISTER BLOCK
# The axil_clk flops are the register block. It stands in several groups (the AXI port registers along
# the west edge among them), so a register cluster goes to the mean of each of the four 10 um squares
# that hold most of them.
set squares {}
set square [expr {10 * $dbu}]
foreach inst $::scan_flops {
  set clock_net [[$inst findITerm CLK] getNet]
  if {[clock_root $clock_net] ne "axil_clk"} {
    continue
  }
  lassign [$inst getLocation] flop_x flop_y
  dict lappend squares "[expr {$flop_x / $square}] [expr {$flop_y / $square}]" [list $flop_x $flop_y]
}
set ranked [lsort -integer -decreasing -index 1 [lmap {key members} $squares { list $key [llength $members] }]]
set index 0
foreach entry [lrange $ranked 0 3] {
  set sum_x 0
  set sum_y 0
  set members [dict get $squares [lindex $entry 0]]
  foreach point $members {
    lassign $point point_x point_y
    set sum_x [expr {$sum_x + $point_x}]
    set sum_y [expr {$sum_y + $point_y}]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  incr spare_cells [place_cluster spare_r$index $x $y $register_gates $register_flops]
  incr clusters
  incr index
}

# INTERRUPT REGISTER AND SELECTOR
proc mean_location {pattern} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "no cell matches $pattern"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
lassign [mean_location {u_csr.irq_pending*}] x y
incr spare_cells [place_cluster spare_i0 $x $y $register_gates $register_flops]
lassign [mean_location {u_select.*}] x y
incr spare_cells [place_cluster spare_s0 $x $y $core_gates $core_flops]
incr clusters 2

# UNIT CLUSTERS
# A level may add a grid cluster at the mean place of a unit of its own, as {name pattern} pairs.
if {[info exists ::env(SPARE_UNIT_CLUSTERS)]} {
  foreach {name pattern} $::env(SPARE_UNIT_CLUSTERS) {
    lassign [mean_location $pattern] x y
    incr spare_cells [place_cluster $name $x $y $core_gates $core_flops]
    incr clusters
  }
}
global_connect

utl::info FLW 913 "Placed $clusters spare clusters, $spare_cells cells."
