set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

proc find_macro {block path} {
  set pattern "^[string map {/ {[./]}} $path]\$"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro at $path"
}

# place_macro puts the M4 pins of a macro on track, which rounds its origin to the 48 nm pitch. Origins
# are set on that pitch inside the core, so that the rounding cannot push a macro out of it.
set pitch 48

# BUFFER ROW
# Four facing pairs along the north edge, flush with the west edge. The west macro of each pair is
# mirrored so that both pin edges face the channel between them.
set site_width 0.054
set channel [expr {ceil(18.0 / $site_width) * $site_width}]
set x $core_left
foreach buffer {u_raw_buffer u_compact_buffer} {
  foreach pair {{0 1} {2 3}} {
    lassign $pair west_bank east_bank
    set west [find_macro $block $buffer/u_bank$west_bank/u_macro]
    set east [find_macro $block $buffer/u_bank$east_bank/u_macro]
    set width [expr {[[$west getMaster] getWidth] / double($dbu)}]
    set y [expr {(([$core yMax] - [[$west getMaster] getHeight]) / $pitch) * $pitch / double($dbu)}]
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
    set x [expr {$x + $width + $channel}]
    place_macro -macro_name [$east getName] -location [list $x $y] -orientation R0
    set x [expr {$x + $width}]
  }
}

# HYPOTHESIS SRAM
# Flush with the south-east corner, pins facing west.
if {[catch {find_macro $block u_hyp_sram/u_macro} hypothesis]} {
  set hypothesis [find_macro $block u_pass_ctrl/u_hyp_sram/u_macro]
}
set width [expr {[[$hypothesis getMaster] getWidth] / double($dbu)}]
set y [expr {(([$core yMin] + $pitch - 1) / $pitch) * $pitch / double($dbu)}]
place_macro -macro_name [$hypothesis getName] -location [list [expr {$core_right - $width}] $y] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
