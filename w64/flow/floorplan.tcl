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

# BUFFER PAIRS
# The raw pair starts at the west edge under the point-stream pins, and the compacted pair ends where the
# base's row of eight macros ended, so that compaction stands between them. The west macro of each pair is
# mirrored so that both pin edges face the channel between them.
set site_width 0.054
set channel [expr {ceil(18.0 / $site_width) * $site_width}]
set row_end [expr {$core_left + 4 * (2 * 8.36 + $channel)}]
foreach buffer {u_raw_buffer u_compact_buffer} {
  set west [find_macro $block $buffer/u_bank0/u_macro]
  set east [find_macro $block $buffer/u_bank1/u_macro]
  set width [expr {[[$west getMaster] getWidth] / double($dbu)}]
  set y [expr {(([$core yMax] - [[$west getMaster] getHeight]) / $pitch) * $pitch / double($dbu)}]
  if {$buffer eq "u_raw_buffer"} {
    set x $core_left
  } else {
    set x [expr {$row_end - 2 * $width - $channel}]
  }
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$x + $width + $channel}] $y] -orientation R0
}

# HYPOTHESIS SRAM
# Flush with the south-east corner, pins facing west.
set hypothesis [find_macro $block u_pass_ctrl/u_hyp_sram/u_macro]
set width [expr {[[$hypothesis getMaster] getWidth] / double($dbu)}]
set y [expr {(([$core yMin] + $pitch - 1) / $pitch) * $pitch / double($dbu)}]
place_macro -macro_name [$hypothesis getName] -location [list [expr {$core_right - $width}] $y] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
