# SPARE CELLS
# A group of spare gates and one scan flop stands at the centre of every tile of a grid over the
# core, for a later metal-only ECO. The groups are placed here, before the hook's legalization, so
# that global placement is left as it is.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# GROUP
# The kit has no 2:1 multiplexer, so AO22x1 stands in for it, with the select and its complement
# on the two AND pairs.
set spare_kinds {nand NAND2x1 nor NOR2x1 inv INVx1 tie TIELOx1 buf BUFx2 mux AO22x1 flop SDFHx1}
set group_width 0
foreach {kind cell} $spare_kinds {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} { utl::error FLW 960 "Spare cell ${cell}_ASAP7_75t_R is not in the libraries." }
  dict set spare_master $kind $master
  incr group_width [$master getWidth]
}
set group_half_width [expr {0.5 * $group_width / $micron}]
set group_half_height [expr {double($row_height) / $micron}]

# GRID
# The pitch is rounded to a whole number of tiles across the core, 8 by 5 on the fixed outline
# (41.2 x 40.9 um).
set spare_pitch 42.0
set columns [expr {max(1, round(($core_right - $core_left) / $spare_pitch))}]
set rows [expr {max(1, round(($core_top - $core_bottom) / $spare_pitch))}]
set pitch_x [expr {($core_right - $core_left) / $columns}]
set pitch_y [expr {($core_top - $core_bottom) / $rows}]

# RAM KEEP-OUTS
# A group is placed 2 um from every RAM, measured from its own outline. Legalization can still
# shift a cell by about a micron towards the RAM, which leaves it outside the row halo.
set keepouts {}
set edges_x [list $core_left $core_right]
set edges_y [list $core_bottom $core_top]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $micron - 2.0 - $group_half_width}]
  set bottom [expr {double([$box yMin]) / $micron - 2.0 - $group_half_height}]
  set right [expr {double([$box xMax]) / $micron + 2.0 + $group_half_width}]
  set top [expr {double([$box yMax]) / $micron + 2.0 + $group_half_height}]
  lappend keepouts [list $left $bottom $right $top]
  lappend edges_x $left $right
  lappend edges_y $bottom $top
}

# SUPPLIES
# The supply pins are connected here, because global_connect passes over dont-touch instances.
set power [$block findNet VDD]
set ground [$block findNet VSS]

# PLACEMENT
# A grid point on a keep-out takes the nearest free point, which lies on a keep-out edge or at a
# crossing of two edges.
set spare_groups {}
set spare_count 0
set spare_area 0.0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set grid_x [expr {$core_left + ($column + 0.5) * $pitch_x}]
    set grid_y [expr {$core_bottom + ($row + 0.5) * $pitch_y}]
    set best ""
    foreach x [concat [list $grid_x] $edges_x] {
      if {$x < $core_left + $group_half_width || $x > $core_right - $group_half_width} continue
      foreach y [concat [list $grid_y] $edges_y] {
        if {$y < $core_bottom + $group_half_height || $y > $core_top - $group_half_height} continue
        set distance [expr {abs($x - $grid_x) + abs($y - $grid_y)}]
        if {$best ne "" && $distance >= [lindex $best 0]} continue
        set free 1
        foreach box $keepouts {
          lassign $box left bottom right top
          if {$x > $left + 1e-6 && $x < $right - 1e-6 && $y > $bottom + 1e-6 && $y < $top - 1e-6} {
            set free 0
            break
          }
        }
        if {$free} { set best [list $distance $x $y] }
      }
    }
    if {$best eq ""} { utl::error FLW 961 "No free place for spare group $row $column." }
    lassign $best moved x y

    set group spare_${row}_${column}
    set low [odb::dbNet_create $block ${group}_low]
    set cursor [expr {round(($x - $group_half_width) * $micron / $site_width) * $site_width}]
    set bottom_edge [expr {[$core yMin] + int((($y * $micron) - [$core yMin]) / $row_height) * $row_height}]
    set members {}
    foreach {kind cell} $spare_kinds {
      set master [dict get $spare_master $kind]
      set inst [odb::dbInst_create $block $master ${group}_$kind]
      $inst setLocation $cursor $bottom_edge
      $inst setPlacementStatus PLACED
      incr cursor [$master getWidth]
      foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getSigType] {
          POWER { $iterm connect $power }
          GROUND { $iterm connect $ground }
          default {
            if {[$iterm isInputSignal] || ($kind eq "tie" && [$iterm isOutputSignal])} { $iterm connect $low }
          }
        }
      }
      lappend members $inst
      incr spare_count
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    }

    # Repair and the ECO's swaps leave dont-touch objects alone. An ECO that uses a spare clears the
    # flag on the cell and on its tie net first, because the database refuses to rewire them.
    foreach inst $members { $inst setDoNotTouch 1 }
    $low setDoNotTouch 1
    lappend spare_groups [list $group $x $y]
    puts [format "Spare group %-12s at (%6.1f, %6.1f) um, %4.1f um from its grid point (%6.1f, %6.1f)" \
      $group $x $y $moved $grid_x $grid_y]
  }
}

# REACH
# The worst Manhattan distance from a point of the core outside the RAMs to its nearest group.
set reach 0.0
for {set x [expr {$core_left + 1.0}]} {$x < $core_right} {set x [expr {$x + 2.0}]} {
  for {set y [expr {$core_bottom + 1.0}]} {$y < $core_top} {set y [expr {$y + 2.0}]} {
    set on_ram 0
    foreach box $keepouts {
      lassign $box left bottom right top
      if {$x > $left + 2.0 + $group_half_width && $x < $right - 2.0 - $group_half_width &&
          $y > $bottom + 2.0 + $group_half_height && $y < $top - 2.0 - $group_half_height} {
        set on_ram 1
        break
      }
    }
    if {$on_ram} continue
    set nearest ""
    foreach group $spare_groups {
      set distance [expr {abs($x - [lindex $group 1]) + abs($y - [lindex $group 2])}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    set reach [expr {max($reach, $nearest)}]
  }
}
puts [format "Spare cells: %d groups of %d cells, %d cells, %.1f um2, pitch %.1f x %.1f um, worst reach %.1f um" \
  [llength $spare_groups] [expr {[llength $spare_kinds] / 2}] $spare_count $spare_area $pitch_x $pitch_y $reach]
