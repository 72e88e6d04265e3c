# SRAM CLOCK PROCEDURES
# Shared by the clock-tree stage, which schedules the SRAM branches, and by scripts/sram_clock_trace.tcl,
# which reports them on a sign-off run. The report procedures read the timer and the database and change
# nothing. Their lines start with "SRAM TRACE" for scripts/sram_clock_trace.py.

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Registers and macros whose outputs reach the macro's inputs through logic alone.
proc launch_registers {macro} {
  set launch {}
  set seen {}
  set queue {}
  foreach pin [$macro getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] ne "clk"} {
      lappend queue [$pin getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]] || [$net isSpecial]} {
      continue
    }
    dict set seen [$net getName] 1
    set inst [driver_of $net]
    if {$inst eq "NULL"} {
      continue
    }
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        dict set launch [$inst getName] 1
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return [dict keys $launch]
}

proc clock_pin_name {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set pin [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]
  return [string map {\\ ""} "$inst_name/$pin"]
}

# INPUT PIN GROUPS
proc sram_pin_groups {sram_name} {
  set name [string map {\\ ""} $sram_name]
  set groups {}
  foreach {group pattern} {address addr_in* data wd_in* enable ce_in write we_in} {
    set pins [get_pins -quiet $name/$pattern]
    if {[llength $pins]} {
      dict set groups $group $pins
    }
  }
  return $groups
}

# TRACE REPORTS
namespace eval ::sram_trace {
  variable view ""
}

# Rising-edge clock arrival of a pin, early and late, in ps. A session with one corner takes an empty corner.
proc ::sram_trace::arrival {pin corner} {
  set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
  with_output_to_variable text [list report_arrival {*}$scene -digits 2 [get_pins $pin]]
  if {![regexp {\((?:clk|axil_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin"
  }
  return [list $early $late]
}

proc ::sram_trace::puts_line {corner kind args} {
  variable view
  puts "SRAM TRACE $view [expr {$corner eq "" ? "-" : $corner}] $kind [join $args { }]"
}

# Stages from the clock port to a clock pin: each driver with its cell, the Manhattan length from driver
# to load, and the arrivals at its input, its output and the load.
proc ::sram_trace::clock_path {iterm corner label} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set stages {}
  while {1} {
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found load_x load_y
    set load [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set length [expr {(abs([$box xMin] - $load_x) + abs([$box yMin] - $load_y)) / double($units)}]
      set stages [linsert $stages 0 [list [[lindex [$net getBTerms] 0] getName] port $length "" "" \
        [arrival $load $corner]]]
      break
    }
    set output ""
    foreach candidate [$driver getITerms] {
      if {[$candidate isOutputSignal]} {
        set output $candidate
      }
    }
    lassign [$output getAvgXY] found drive_x drive_y
    set length [expr {(abs($drive_x - $load_x) + abs($drive_y - $load_y)) / double($units)}]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set name [string map {\\ ""} [$driver getName]]
    set output_name "$name/[[$output getMTerm] getName]"
    set input_name "$name/[[$input getMTerm] getName]"
    set stages [linsert $stages 0 [list $name [[$driver getMaster] getName] $length [arrival $input_name $corner] \
      [arrival $output_name $corner] [arrival $load $corner]]]
    set iterm $input
  }
  foreach stage $stages {
    lassign $stage name master length input output load
    puts_line $corner stage $label $name $master [format %.1f $length] [join $input :] [join $output :] \
      [join $load :]
  }
}

proc ::sram_trace::worst_slack {pins delay corner} {
  set scene [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set paths [find_timing_paths -to $pins -path_delay $delay {*}$scene]
  if {![llength $paths]} {
    return ""
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# One SRAM at one corner: its clock path, and its launching registers' arrivals (earliest, mean, and at the
# fast corner those whose hold paths into it fall below the margin or pass a hold buffer, with their
# clock-to-output delay, the rest of the data delay and the delay of the hold buffers on the way).
proc ::sram_trace::report_clocks {sram_name corner fast margin} {
  set block [ord::get_db_block]
  set sram [$block findInst $sram_name]
  set name [string map {\\ ""} $sram_name]
  clock_path [$sram findITerm clk] $corner $name
  set inputs [concat {*}[dict values [sram_pin_groups $sram_name]]]
  set scene [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set padded {}
  set total 0.0
  set earliest ""
  set registers [launch_registers $sram]
  foreach register $registers {
    set pin [clock_pin_name $register]
    lassign [arrival $pin $corner] early late
    set total [expr {$total + ($early + $late) / 2}]
    if {$earliest eq "" || $early < [lindex $earliest 2]} {
      set earliest [list $register $pin $early $late]
    }
    if {!$fast} {
      continue
    }
    set paths [find_timing_paths -from [get_pins $pin] -to $inputs -path_delay min {*}$scene]
    if {![llength $paths]} {
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set points [get_property $path points]
    set buffered 0.0
    set previous ""
    foreach point $points {
      set time [get_property $point arrival]
      if {$previous ne "" && [string match hold*/Y [get_full_name [get_property $point pin]]]} {
        set buffered [expr {$buffered + $time - $previous}]
      }
      set previous $time
    }
    set launch [get_property [lindex $points 0] arrival]
    set data [expr {[get_property [lindex $points end] arrival] - $launch - $buffered}]
    if {$slack < $margin || $buffered > 0} {
      lappend padded [list $pin $early $late [format %.1f $slack] [format %.1f $buffered] \
        [get_full_name [get_property $path endpoint]] [format %.1f [expr {$launch - $early}]] [format %.1f $data]]
    }
  }
  lassign $earliest register pin early late
  puts_line $corner launch $name [llength $registers] [format %.2f [expr {$total / [llength $registers]}]] \
    $pin $early $late
  clock_path [[$block findInst $register] findITerm CLK] $corner "$name:earliest"
  foreach entry [lsort -index 1 -real $padded] {
    puts_line $corner padded $name {*}$entry
  }
}

# Worst slack by input group, of the read and of the gate's enable.
proc ::sram_trace::report_slacks {sram_name gate_name corner} {
  set name [string map {\\ ""} $sram_name]
  set gate [string map {\\ ""} $gate_name]
  dict for {group pins} [sram_pin_groups $sram_name] {
    puts_line $corner slack $name $group [llength $pins] hold [worst_slack $pins min $corner] \
      setup [worst_slack $pins max $corner]
  }
  puts_line $corner slack $name read 1 hold - setup [worst_slack_from [get_pins $name/clk] $corner]
  puts_line $corner slack $name gate 1 hold [worst_slack [get_pins $gate/ENA] min $corner] \
    setup [worst_slack [get_pins $gate/ENA] max $corner]
}

proc ::sram_trace::worst_slack_from {pins corner} {
  set scene [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set paths [find_timing_paths -from $pins -path_delay max {*}$scene]
  if {![llength $paths]} {
    return ""
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}
