set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SRAM_MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# DISPLAY
# The supply straps and the wires on M6 and M7 would hide the macros, and the instance names would run
# across the hypothesis SRAM. M5 stays on, because the pin markers of the north and south edges are drawn
# only with their layer.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Layers/M6" visible false
gui::set_display_controls "Layers/M7" visible false

# MACROS AND LABELS
# The macros are highlighted, because the M5 wires cross them. The labels stand in the margins, above the
# north pin markers and below the hypothesis SRAM, so that none covers a macro.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set margin 12.0
set label_top [expr {[$die yMax] / double($dbu) + 0.65 * $margin}]
set label_bottom [expr {[$die yMin] / double($dbu) - 0.5 * $margin}]
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  gui::highlight_inst [$inst getName] 2
  set box [$inst getBBox]
  if {[regexp {^u_(raw|compact)_buffer[./]} [$inst getName] -> buffer]} {
    dict lappend banks $buffer [$box xMin] [$box xMax]
  } else {
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    add_label -position [list $middle $label_bottom] -anchor center -color white "hypotheses"
  }
}
# SRAM CLOCK GATES
# Each SRAM's gate and the buffer that feeds it sit beside the macro's clock pin, in a colour of their own,
# and a letter G marks each gate, since the wires above hide cells of this size.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ICGx8DC* [[$inst getMaster] getName]] || [string match sram_clock_buffer_* $name]} {
    gui::highlight_inst $name 0
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - 2.5}]] -anchor center -color yellow -size 18 "G"
    }
  }
}

# SPARE CELLS
# Spare cells are highlighted in a colour of their own, and a letter S marks each cluster at its first tie
# cell.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    gui::highlight_inst $name 3
    if {[string match spare_*_tie_0 $name]} {
      set box [$inst getBBox]
      add_label -position [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 1.0}]] \
        -anchor center -color cyan -size 12 "S"
    }
  }
}

foreach {buffer edges} $banks {
  set middle [expr {([tcl::mathfunc::min {*}$edges] + [tcl::mathfunc::max {*}$edges]) / 2.0 / $dbu}]
  set text [expr {$buffer eq "raw" ? "raw buffer" : "compacted buffer"}]
  add_label -position [list $middle $label_top] -anchor center -color white $text
}

# PICTURE
# The area takes in the margins, so that the pin markers outside the die are drawn.
set area [list [expr {[$die xMin] / double($dbu) - 6}] [expr {[$die yMin] / double($dbu) - $margin}] \
  [expr {[$die xMax] / double($dbu) + 6}] [expr {[$die yMax] / double($dbu) + $margin}]]
save_image -resolution $::env(IMAGE_RESOLUTION) -area $area $::env(IMAGE_FILE)
exit
