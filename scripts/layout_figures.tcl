source [file join [file dirname [info script]] verdict.tcl]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# BAD INPUT
# With FIGURES_NEGATIVE set, every third logic cell is swapped to SLVT, every fifth is renamed as a
# hold buffer and the die is made square, in memory only, so that every limit below must fail.
if {[info exists ::env(FIGURES_NEGATIVE)]} {
  set index 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    # The database refuses a new master for a dont-touch instance (ODB-0368).
    if {[$inst isDoNotTouch]} continue
    incr index
    if {$index % 3 == 0} {
      set slvt [[ord::get_db] findMaster [regsub {_(L|R)$} [$master getName] {_SL}]]
      if {$slvt ne "NULL"} { $inst swapMaster $slvt }
    }
    if {$index % 5 == 0} { $inst rename "hold_negative_$index" }
  }
  set die [$block getDieArea]
  $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx]}]]
}

# CELL MIX
# Hold buffers are the repair's own instances (names from repair_timing -hold). Fill, decap and taps
# count neither as instances nor as cell area.
set instances 0
set slvt 0
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set ram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set ram_area [expr {$ram_area + $area}]
    continue
  }
  set name [$master getName]
  if {[$master isFiller] || [string match DECAP* $name] || [string match TAPCELL* $name]} continue
  incr instances
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} { incr slvt }
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
set slvt_share [expr {100.0 * $slvt / $instances}]
verdict "slvt share" [expr {$slvt_share > 25.0}] [format "%d of %d instances SLVT, %.1f%% against 25%%" $slvt $instances $slvt_share]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
verdict "hold buffers" [expr {$hold_share > 8.0}] [format "%d hold buffers, %.0f of %.0f um2 cell area, %.2f%% against 8%%" $hold_count $hold_area $cell_area $hold_share]

# UTILIZATION AND OUTLINE
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $ram_area) / $core_area}]
puts [format "INFO  utilization: %.1f%% of the core (cells %.0f um2, RAMs %.0f um2); the outline was fixed at RTL freeze for 53%% of the frozen RTL" $utilization $cell_area $ram_area]
set width [microns [$die dx]]
set height [microns [$die dy]]
verdict "aspect" [expr {abs($width / $height - 1.6) > 0.01}] [format "%.2f x %.2f um, %.3f:1" $width $height [expr {$width / $height}]]
# The outline was fixed at RTL freeze at 333.94 x 208.71 um; on the site grid that is 6,184 sites by
# 773 rows. The floorplan solves it from the netlist until a layout on it signs off.
verdict "outline" [expr {abs($width - 333.94) > 0.01 || abs($height - 208.71) > 0.01 || $width * $height > 69700.0}] \
  [format "%.3f x %.3f um, %.1f um2, fixed at 333.94 x 208.71 um, at most 69,700 um2" $width $height [expr {$width * $height}]]

if {$failures > 0} {
  puts "LAYOUT FIGURES FAILED: $failures checks"
  exit 1
}
puts "LAYOUT FIGURES PASSED"
