set platform $::env(PLATFORM_DIR)
set_thread_count $::env(ECO_THREADS)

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
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# BASE LAYERS BEFORE THE EDIT
set base {}
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# NETLIST EDIT PROCEDURES
# The generated patch calls these. A spare comes into use with its inputs still on their tie net, and
# each connection then frees one pin. Every net whose pins change is routed again.
set ::touched_nets {}
set ::used_spares {}

proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

proc eco_spare {name} {
  if {![string match spare_* $name]} {
    error "eco: $name is not a spare cell"
  }
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "QN"} {
      error "eco: spare $name is already in use"
    }
  }
  $inst setDoNotTouch 0
  lappend ::used_spares $inst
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

proc eco_connect {inst_name pin net} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  if {[$iterm getNet] eq $net} {
    return
  }
  set old [$iterm getNet]
  touch $old

  # A spare's tie net is dont_touch. It keeps the flag for the inputs left on it.
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  touch $net
}

# NETLIST EDIT
source $::env(ECO_PATCH)

foreach net $::touched_nets {
  set drivers [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "eco: net [$net getName] has $drivers drivers after the edit"
  }
}

# BASE LAYERS AFTER THE EDIT
# A metal-only change keeps every cell, its master and its place.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base $name]} {
    utl::warn ECO 11 "$name was added"
    incr changed
  } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $base $name]} {
    utl::warn ECO 12 "$name changed its master or place"
    incr changed
  }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $base]} {
  error "eco: the edit changed the base layers"
}
utl::info ECO 10 "[llength $::used_spares] spares in use, [llength $::touched_nets] nets touched, no cell added,\
  removed, moved or resized."

# TIMING OF THE NEW PATHS
# Placement parasitics on the touched nets, as the router has still to wire them.
estimate_parasitics -placement
set report [open $::env(ECO_REPORTS)/new_paths.txt w]
foreach inst $::used_spares {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    foreach {corner kind} {slow max fast min} {
      set path [find_timing_paths -through $pin -path_delay $kind -corner $corner]
      if {[llength $path]} {
        puts $report [format "%-40s %-4s %-5s %8.1f ps" [$inst getName] $kind $corner \
          [get_property [lindex $path 0] slack]]
      }
    }
  }
}
close $report

# ROUTING STATE
# The touched nets lose their wires, and every other net keeps its wiring exactly.
set names [open $::env(ECO_TOUCHED) w]
foreach net $::touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $names [$net getName]
}
close $names
write_db $::env(ECO_EDITED)
write_def $::env(ECO_EDITED_DEF)
