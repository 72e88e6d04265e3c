# Run by openroad: CHECK_DEF is the placed DEF, CHECK_CHAINS the chain file, CHECK_CONFIG the flow settings files.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SRAM_MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set failures 0
proc fail {message} {
  puts "check_floorplan: FAIL: $message"
  incr ::failures
}
proc near {a b tolerance} {
  expr {abs($a - $b) <= $tolerance}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {$value / double($::dbu)}
}

# A derivative lists the base's settings first and its own after them, which override.
set settings {}
foreach config $::env(CHECK_CONFIG) {
  set channel [open $config]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
}
proc setting {name} {
  if {![dict exists $::settings $name]} {
    fail "the flow settings lack $name"
    return ""
  }
  dict get $::settings $name
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box} [list die $die core $core] {
  set ratio [expr {double([$box dx]) / [$box dy]}]
  if {![near $ratio 1.5 0.015]} {
    fail [format "%s is %.1f x %.1f um, not 3:2 with the long edge north" $name [um [$box dx]] [um [$box dy]]]
  }
}
# The outline frozen with the RTL, which the flow settings give as DIE_AREA and CORE_AREA. A derivative
# with an outline of its own gives it as CHECK_FROZEN_DIE and CHECK_FROZEN_CORE (um).
set frozen_die {0 0 182.278 121.525}
set frozen_core {3.024 2.160 179.226 119.340}
if {[info exists ::env(CHECK_FROZEN_DIE)]} {
  set frozen_die $::env(CHECK_FROZEN_DIE)
}
if {[info exists ::env(CHECK_FROZEN_CORE)]} {
  set frozen_core $::env(CHECK_FROZEN_CORE)
}
foreach {name box expected} [list die $die $frozen_die core $core $frozen_core] {
  set setting [setting [string toupper $name]_AREA]
  if {[llength $setting] != 4 || [lmap value $setting { format %.3f $value }] ne [lmap value $expected { format %.3f $value }]} {
    fail "the flow settings give the $name as {$setting}, not the frozen {$expected}"
  }
  set actual [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [um $value] }]
  foreach have $actual want $expected {
    if {![near $have $want 0.06]} {
      fail "the $name is {$actual}, not the frozen {$expected}"
      break
    }
  }
}

# MACROS
# A derivative names its macro row from west to east (CHECK_MACRO_ROW), its macro count
# (CHECK_MACRO_COUNT) and where the row ends (CHECK_ROW_END, um). The base's row is contiguous.
if {[info exists ::env(CHECK_MACRO_ROW)]} {
  set bank_order $::env(CHECK_MACRO_ROW)
} else {
  set bank_order {}
  foreach buffer {u_raw_buffer u_compact_buffer} {
    foreach bank {0 1 2 3} {
      lappend bank_order "$buffer.u_bank$bank.u_macro"
    }
  }
}
set macro_count [expr {[info exists ::env(CHECK_MACRO_COUNT)] ? $::env(CHECK_MACRO_COUNT) : 9}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {/ .} [$inst getName]] $inst
  }
}
if {[dict size $macros] != $macro_count} {
  fail "[dict size $macros] macros in place of $macro_count"
}
set previous ""
foreach name $bank_order {
  if {![dict exists $macros $name]} {
    fail "macro $name is missing"
    continue
  }
  set inst [dict get $macros $name]
  set box [$inst getBBox]
  set bank [string index $name end-8]
  set orientation [expr {$bank % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $orientation} {
    fail "$name is [$inst getOrient], not $orientation"
  }
  if {![near [$box yMax] [$core yMax] [expr {0.3 * $dbu}]]} {
    fail "$name is not flush with the north core edge"
  }
  if {$previous eq ""} {
    if {![near [$box xMin] [$core xMin] [expr {0.1 * $dbu}]]} {
      fail "$name is not flush with the west core edge"
    }
  } else {
    set gap [um [expr {[$box xMin] - [$previous xMax]}]]
    if {$orientation eq "R0" && $gap < 18.0} {
      fail [format "the channel west of %s is %.2f um, under 18" $name $gap]
    }
    if {$gap < 0} {
      fail "$name is not east of the macro before it"
    }
  }
  set previous $box
}
if {[info exists ::env(CHECK_ROW_END)] && $previous ne ""} {
  if {![near [um [$previous xMax]] $::env(CHECK_ROW_END) 0.1]} {
    fail [format "the macro row ends at x = %.3f um, not at %s" [um [$previous xMax]] $::env(CHECK_ROW_END)]
  }
}
set hypothesis ""
dict for {name inst} $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set hypothesis $inst
  }
}
if {$hypothesis eq ""} {
  fail "the hypothesis SRAM is missing"
} else {
  set box [$hypothesis getBBox]
  if {[$hypothesis getOrient] ne "R0"} {
    fail "the hypothesis SRAM is [$hypothesis getOrient], so its pins do not face west"
  }
  if {![near [$box xMax] [$core xMax] [expr {0.3 * $dbu}]] || ![near [$box yMin] [$core yMin] [expr {0.3 * $dbu}]]} {
    fail "the hypothesis SRAM is not flush with the east and south core edges"
  }
}

# KEEP-OUTS
set halo [expr {round(2.0 * $dbu)}]
dict for {name inst} $macros {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $halo}]
  set bottom [expr {[$box yMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  set top [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $right && [$row_box xMax] > $left && [$row_box yMin] < $top && [$row_box yMax] > $bottom} {
      fail "row [$row getName] enters the 2 um halo of $name"
      break
    }
  }
}

# SCAN CHAINS
# Repair may have put buffers or inverter pairs into a scan hop, so a hop is followed through them.
proc downstream {net} {
  set found [list $net]
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    lappend found {*}$next
    set nets $next
  }
  return $found
}
set chain_count [setting SCAN_CHAINS]
set channel [open $::env(CHECK_CHAINS)]
set chains {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    dict set chains $chain {}
  } elseif {[regexp {^\s+(\S+) (\S+)} $line -> name domain]} {
    dict lappend chains $chain [list $name $domain]
  }
}
close $channel
if {[dict size $chains] != $chain_count} {
  fail "[dict size $chains] chains in place of $chain_count"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set stitched 0
set lengths {}
dict for {chain members} $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set domain ""
  set count 0
  foreach member $members {
    lassign $member name member_domain
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "chain $chain names $name, which is not in the layout"
      break
    }
    set pin [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]
    if {$net eq "NULL" || [[$inst findITerm $pin] getNet] ni [downstream $net]} {
      fail "chain $chain is broken at $name"
      break
    }
    if {$domain eq "axil_clk" && $member_domain eq "clk"} {
      fail "chain $chain passes from axil_clk into clk at $name without a lockup latch"
    }
    if {$pin eq "SI"} {
      set domain $member_domain
      incr count
    } else {
      set domain ""
    }
    set net [[$inst findITerm [expr {$pin eq "D" ? "Q" : "QN"}]] getNet]
  }
  if {$net eq "NULL" || [[$block findBTerm "scan_out\[$chain\]"] getNet] ni [downstream $net]} {
    fail "chain $chain does not end on scan_out\[$chain\]"
  }
  lappend lengths $count
  incr stitched $count
}
if {$stitched != $scan_flops} {
  fail "the chains hold $stitched of $scan_flops scan flops"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 0.02 * [tcl::mathfunc::max {*}$lengths]} {
  fail "chain lengths $lengths are not balanced"
}

# ROUTING LAYERS
if {[setting MIN_ROUTING_LAYER] ne "M2" || [setting MAX_ROUTING_LAYER] ne "M7"} {
  fail "signals route on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], not M2 to M7"
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {$layer in {M8 M9 Pad}} {
      fail "signal net [$net getName] has wire on $layer"
      break
    }
  }
}

puts [format "check_floorplan: die %.1f x %.1f um, %d macros, chains %s" [um [$die dx]] [um [$die dy]] [dict size $macros] $lengths]
if {$failures} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
