# BUMP PINS
# Every M9 strap of a net under one of its 20 um pads becomes a pin of the block, so the drop
# analysis and integration feed the grid where the bumps touch it. bump_array_start comes from
# the grid script of the same step.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $micron}]
set die_height [expr {double([$die dy]) / $micron}]
set m9 [[ord::get_db_tech] findLayer M9]

foreach net_name {VDD VSS} shift {0.0 25.0} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set pads 0
  set pins 0
  for {set x [expr {[bump_array_start $die_width x] + $shift}]} {$x + 10.0 <= $die_width} {set x [expr {$x + 50.0}]} {
    for {set y [expr {[bump_array_start $die_height y] + $shift}]} {$y + 10.0 <= $die_height} {set y [expr {$y + 50.0}]} {
      set pad_left [expr {round(($x - 10.0) * $micron)}]
      set pad_right [expr {round(($x + 10.0) * $micron)}]
      set pad_bottom [expr {round(($y - 10.0) * $micron)}]
      set pad_top [expr {round(($y + 10.0) * $micron)}]
      incr pads
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $m9} continue
          if {[$box xMin] < $pad_left || [$box xMax] > $pad_right} continue
          set bottom [expr {max([$box yMin], $pad_bottom)}]
          set top [expr {min([$box yMax], $pad_top)}]
          if {$top <= $bottom} continue
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $m9 [$box xMin] $bottom [$box xMax] $top
          $bpin setPlacementStatus FIRM
          incr pins
        }
      }
    }
  }
  utl::report "Bumps: $net_name has $pads pads and $pins pins on M9"
}
