read_db $::env(USAGE_DATABASE)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "the database holds no global routing grid"
}

# GRID
set output [open $::env(USAGE_FILE) w]
set die [$block getDieArea]
puts $output [join [list grid dbu [$block getDbUnitsPerMicron] die [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \t]
puts $output [join [concat columns [$grid getGridX]] \t]
puts $output [join [concat rows [$grid getGridY]] \t]

# TRACKS BY LAYER
# A layer that the router was not given has no tracks in any gcell and is left out.
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set written 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set lines {}
  set total 0
  for {set row 0} {$row < $rows} {incr row} {
    set capacity {}
    set usage {}
    for {set column 0} {$column < $columns} {incr column} {
      lappend capacity [$grid getCapacity $layer $column $row]
      lappend usage [$grid getUsage $layer $column $row]
    }
    set total [expr {$total + [tcl::mathop::+ {*}$capacity]}]
    lappend lines [join [concat capacity $row $capacity] \t] [join [concat usage $row $usage] \t]
  }
  if {$total > 0} {
    puts $output [join [list layer [$layer getName] [$layer getDirection]] \t]
    puts $output [join $lines \n]
    incr written
  }
}
close $output
if {$written == 0} {
  error "no layer of the global routing grid has tracks"
}
