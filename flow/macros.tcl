# RAM ROW
# The twelve RAMs form one row on the south edge of the core, west to east in the order of the
# data flow. Arrival buffers and sorted-bank columns come in mirrored pairs whose pin edges face a
# shared channel, and the pairs stand back to back. Every pin of a RAM is on its west edge (M4),
# so R0 faces west and MY faces east.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $micron}]

set arrival_buffers [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram_256x128" *] {get_full_name $cell}]]
set sorted_banks [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram_256x64" *] {get_full_name $cell}]]
if {[llength $arrival_buffers] != 4 || [llength $sorted_banks] != 8} {
  error "expected 4 arrival buffers and 8 sorted banks, found $arrival_buffers $sorted_banks"
}
set ram_width [expr {double([[[$block findInst [lindex $arrival_buffers 0]] getMaster] getWidth]) / $micron}]
set bank_height [expr {double([[[$block findInst [lindex $sorted_banks 0]] getMaster] getHeight]) / $micron}]

# Eight RAM columns and four pin channels. What is left goes half to the router between the groups
# and a quarter to each end, where the stream registers sit.
set channel $::env(RAM_CHANNEL)
set spare [expr {$core_right - $core_left - 8 * $ram_width - 4 * $channel}]
set column_x [expr {$core_left + $spare / 4}]

set columns {}
foreach pair {0 1} {
  lappend columns [list [lindex $arrival_buffers [expr {2 * $pair}]] MY] [list [lindex $arrival_buffers [expr {2 * $pair + 1}]] R0]
}
foreach pair {0 1} {
  set lane [expr {2 * $pair}]
  lappend columns [list [lrange $sorted_banks [expr {2 * $lane}] [expr {2 * $lane + 1}]] MY]
  lappend columns [list [lrange $sorted_banks [expr {2 * $lane + 2}] [expr {2 * $lane + 3}]] R0]
}

# Abutted banks leave the upper bank's rd_out[0] 0.048 um from the lower bank's M4 obstruction,
# which the router flags in every column, so the upper bank stands RAM_BANK_GAP higher.
set bank_gap $::env(RAM_BANK_GAP)

set index 0
foreach column $columns {
  lassign $column names orientation
  set x [expr {$site_width * ceil($column_x / $site_width)}]
  set y $core_bottom
  foreach name $names {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set y [expr {$y + $bank_height + $bank_gap}]
  }

  # Pin edges face each other inside a pair, back edges touch between pairs, and the groups are
  # split by the router's space.
  set column_x [expr {$x + $ram_width}]
  if {$index % 2 == 0} {
    set column_x [expr {$column_x + $channel}]
  } elseif {$index == 3} {
    set column_x [expr {$column_x + $spare / 2}]
  }
  incr index
}
