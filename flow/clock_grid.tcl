# CLOCK REGIONS
# The core is cut into 4 columns and 3 rows. The ungated registers of each region hang on a tap
# buffer of their own (flow/cts_pre.tcl), and the scan stitch takes that tap as their clock group.
proc clock_region_tap {block x y} {
  set core [$block getCoreArea]
  set columns 4
  set rows 3
  set width [expr {([$core xMax] - [$core xMin]) / double($columns)}]
  set height [expr {([$core yMax] - [$core yMin]) / double($rows)}]
  set column [expr {max(0, min($columns - 1, int(($x - [$core xMin]) / $width)))}]
  set row [expr {max(0, min($rows - 1, int(($y - [$core yMin]) / $height)))}]
  return clock_tap_r[expr {$row * $columns + $column}]
}
