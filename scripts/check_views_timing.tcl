# Run by sta: CHECK_NETLIST, CHECK_SPEF and CHECK_SDC are hand-off views, CHECK_CORNER is SS or FF, and the
# figures go to CHECK_FIGURES. A model in CHECK_MODEL is timed in a one-instance wrapper instead of the netlist.
set platform $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
set work [file dirname $::env(CHECK_FIGURES)]

# CLOCK GATE VIEWS
# The kit's clock gates carry a when condition on the CLK to GCLK arc, and the timer then stops the clock at
# every gate whose test enable is held at 1, so the shift mode would leave most registers unclocked. The
# session reads copies of the sequential libraries without that condition.
proc read_ungated {path} {
  set source [open $path]
  set text [read $source]
  close $source
  set kept {}
  set in_gate 0
  set in_output 0
  foreach line [split $text \n] {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)} $line -> cell]} {
      set in_gate [string match ICG* $cell]
      set in_output 0
    } elseif {$in_gate && [regexp {^\s*pin\s*\(\s*"?(\w+)} $line -> pin]} {
      set in_output [expr {$pin eq "GCLK"}]
    }
    if {$in_output && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"} $line]} {
      continue
    }
    lappend kept $line
  }
  set copy [file join $::work [file tail $path]]
  set sink [open $copy w]
  puts -nonewline $sink [join $kept \n]
  close $sink
  read_liberty $copy
}

# LIBRARIES
foreach vt {RVT LVT SLVT} {
  foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
      SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt $corner]
  }
  read_ungated $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $::env(SRAM_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN
set model [expr {[info exists ::env(CHECK_MODEL)] && $::env(CHECK_MODEL) ne ""}]
if {$model} {
  read_liberty $::env(CHECK_MODEL)
  read_verilog $::env(CHECK_NETLIST)
  link_design getxo_ete_wrapper
} else {
  read_verilog $::env(CHECK_NETLIST)
  link_design getxo_ete
}
puts "CHECK constraints"
read_sdc $::env(CHECK_SDC)
puts "CHECK constraints read"
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
if {!$model} {
  read_spef $::env(CHECK_SPEF)
}

# FIGURES
set figures [open $::env(CHECK_FIGURES) w]
puts $figures "worst setup [worst_slack -max]"
puts $figures "worst hold [worst_slack -min]"
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> unconstrained
puts $figures "unconstrained $unconstrained"

# PORT SLACK
# The worst path through each port, and the clocks of the registers at its other end, so that the model can be
# compared with the netlist. Each path group is one clock, so the worst path of every group is kept.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  if {$model} {
    set pin [get_pins -quiet u_block/$name]
  } else {
    set pin $port
  }
  if {[llength $pin] != 1} {
    puts $figures "port $name $direction - - -"
    continue
  }
  set registers {}
  foreach side {max min} {
    set worst($side) -
    foreach end [find_timing_paths -through $pin -path_delay $side -group_path_count 1] {
      set slack [get_property $end slack]
      if {$worst($side) eq "-" || $slack < $worst($side)} {
        set worst($side) $slack
      }
      set register [get_property $end [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]]
      if {$register ne ""} {
        lappend registers [get_name $register]
      }
    }
  }
  set registers [lsort -unique $registers]
  puts $figures "port $name $direction [expr {[llength $registers] ? [join $registers ,] : "-"}] $worst(max) $worst(min)"
}

# MODEL PORTS
# Each port of the wrapper, which has the netlist's ports, must be a pin of the model with the same direction,
# related to the clocks that have an arc to it.
if {$model} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [get_pins -quiet u_block/$name]
    if {[llength $pin] != 1} {
      puts $figures "model $name missing -"
      continue
    }
    set related {}
    foreach clock_port [lsort $clock_ports] {
      if {[llength [get_timing_edges -from [get_pins u_block/$clock_port] -to $pin]]} {
        lappend related $clock_port
      }
    }
    puts $figures "model $name [get_property $pin direction] [expr {[llength $related] ? [join $related ,] : "-"}]"
  }
}
close $figures
