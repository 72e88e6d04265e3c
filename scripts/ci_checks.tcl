# Run by openroad: CHECK_DEF is the placed DEF, CHECK_SDC one mode's constraints.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SRAM_MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $library
  }
}
foreach macro $::env(SRAM_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(CHECK_DEF)

set failures 0
proc fail {message} {
  puts "ci_checks: FAIL: $message"
  incr ::failures
}

# CONSTRAINTS
# A name that matches nothing is reported by the timer as "not found", which the caller looks for in the log.
# The timer passes no clock through a clock gate whose test enable is held at 1, so endpoints are judged in
# function only.
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_ENDPOINTS) && ![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks]} {
  fail "check_setup reports unconstrained or unclocked endpoints, inputs without delay, loops or bad clocks"
}

# MACROS
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
set macro_count [expr {[info exists ::env(CHECK_MACRO_COUNT)] ? $::env(CHECK_MACRO_COUNT) : 9}]
if {[llength $macros] != $macro_count} {
  fail "[llength $macros] macros in place of $macro_count"
}

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open < 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open
    }
  }
}
if {$open} {
  fail "$open supply pins are open"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message] || !$message} {
    fail "the $net grid does not reach every instance: $message"
  }
}

if {$failures} {
  puts "ci_checks: FAIL ($failures)"
  exit 1
}
puts "ci_checks: PASS"
