source [file join [file dirname [info script]] verdict.tcl]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# FLOW SETTINGS
verdict "utilization setting" [expr {$::env(FLOORPLAN_UTILIZATION) != 53}] "FLOORPLAN_UTILIZATION is $::env(FLOORPLAN_UTILIZATION)"
verdict "aspect setting" [expr {$::env(FLOORPLAN_ASPECT) != 1.6}] "FLOORPLAN_ASPECT is $::env(FLOORPLAN_ASPECT)"
verdict "routing layers" [expr {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"}] \
  "signals on M1 in the cells and $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) between them"

# UTILIZATION
# The outline was fixed at RTL freeze at 53% of the synthesized cells and their scan flops; the
# netlist of today fills 52.9% of its core (rebuild rb5). Taps and the buffers of placement repair
# come on top, so the placed design may read up to 5 points more.
set cell_area 0.0
set ram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set ram_area [expr {$ram_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $ram_area) / $core_area}]
verdict "utilization" [expr {$utilization < 52.5 || $utilization > 58.0}] \
  [format "%.1f%% of %.0f um2 (cells %.0f um2, RAMs %.0f um2), target 53%% -0.5/+5" $utilization $core_area $cell_area $ram_area]

# OUTLINE
set width [microns [$die dx]]
set height [microns [$die dy]]
verdict "aspect" [expr {abs($width / $height - 1.6) > 0.01}] [format "%.2f x %.2f um, %.3f:1, long axis west to east" $width $height [expr {$width / $height}]]
verdict "outline" [expr {abs($width - 333.94) > 0.01 || abs($height - 208.71) > 0.01 || $width * $height > 69700.0}] \
  [format "%.3f x %.3f um, %.1f um2, fixed at 333.94 x 208.71 um, at most 69,700 um2" $width $height [expr {$width * $height}]]

# RAM ROW
# Columns west to east: A0 A1 A2 A3, then the sorted-bank columns of lanes 0 to 3, each with its
# set 0 bank under its set 1 bank and RAM_BANK_GAP between them. Pin edges face each other across
# a channel within a pair, and pairs stand back to back.
set bank_gap $::env(RAM_BANK_GAP)
verdict "bank gap" [expr {$bank_gap <= 0 || $bank_gap > 2 * $::env(MACRO_ROWS_HALO_Y)}] \
  [format "%.3f um between stacked banks, within twice the %.2f um row halo" $bank_gap $::env(MACRO_ROWS_HALO_Y)]
set order [concat [lmap lane {0 1 2 3} {list u_ram_a$lane.u_macro}] \
  [lmap lane {0 1 2 3} {list u_ram_s${lane}_0.u_macro u_ram_s${lane}_1.u_macro}]]
set column_x {}
foreach column $order {
  set bottom [microns [$core yMin]]
  set x ""
  foreach name $column {
    set ram [$block findInst $name]
    if {$ram eq "NULL"} {
      verdict "ram $name" 1 "missing"
      continue
    }
    set box [$ram getBBox]
    set expected [expr {[llength $column_x] % 2 == 0 ? "MY" : "R0"}]
    set problems {}
    if {[$ram getOrient] ne $expected} { lappend problems "orientation [$ram getOrient], expected $expected" }
    if {abs([microns [$box yMin]] - $bottom) > 0.001} { lappend problems "bottom at [microns [$box yMin]] um, expected $bottom" }
    if {$x ne "" && [$box xMin] != $x} { lappend problems "not in its column" }
    if {[$ram getPlacementStatus] ni {FIRM LOCKED}} { lappend problems "status [$ram getPlacementStatus]" }
    verdict "ram $name" [expr {[llength $problems] > 0}] [expr {[llength $problems] ? [join $problems ", "] : "[$ram getOrient] at ([microns [$box xMin]], [microns [$box yMin]])"}]
    set bottom [expr {[microns [$box yMax]] + $bank_gap}]
    set x [$box xMin]
  }
  lappend column_x [list [microns [$box xMin]] [microns [$box xMax]]]
}
for {set index 1} {$index < [llength $column_x]} {incr index} {
  set gap [expr {[lindex $column_x $index 0] - [lindex $column_x [expr {$index - 1}] 1]}]
  if {$index % 2 == 1} {
    verdict "pin channel $index" [expr {abs($gap - $::env(RAM_CHANNEL)) > 0.2}] [format "%.2f um between facing pin edges" $gap]
  } elseif {$index != 4} {
    verdict "back to back $index" [expr {$gap < 0 || $gap > 0.1}] [format "%.2f um between back edges" $gap]
  } else {
    verdict "router gap" [expr {$gap <= $::env(RAM_CHANNEL)}] [format "%.2f um between the arrival buffers and the sorted banks" $gap]
  }
}

# STACKED BANKS
# M4 needs 0.072 um between a pin and a shape wider than 0.025 um (technology LEF, M4 spacing
# table). The lowest M4 pin of each upper bank is measured against the M4 obstruction of the bank
# below, which covers that bank's whole outline.
set m4 [[ord::get_db_tech] findLayer M4]
foreach lane {0 1 2 3} {
  set lower [$block findInst u_ram_s${lane}_0.u_macro]
  set upper [$block findInst u_ram_s${lane}_1.u_macro]
  if {$lower eq "NULL" || $upper eq "NULL"} continue
  set obstruction_top ""
  foreach box [[$lower getMaster] getObstructions] {
    if {[$box getTechLayer] ne $m4} continue
    set top [expr {[[$lower getBBox] yMin] + [$box yMax]}]
    if {$obstruction_top eq "" || $top > $obstruction_top} { set obstruction_top $top }
  }
  set lowest ""
  foreach iterm [$upper getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    if {$lowest eq "" || [$pin_box yMin] < [lindex $lowest 0]} {
      set lowest [list [$pin_box yMin] [[$iterm getMTerm] getName]]
    }
  }
  set clearance [microns [expr {[lindex $lowest 0] - $obstruction_top}]]
  verdict "bank clearance $lane" [expr {$clearance < 0.072}] \
    [format "%.3f um from %s of u_ram_s%d_1 to the M4 obstruction of u_ram_s%d_0, at least 0.072" \
      $clearance [lindex $lowest 1] $lane $lane]
}

# KEEP-OUTS
# No row and no cell comes within the halo of a RAM.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
proc intrudes {box keep_outs} {
  foreach keep_out $keep_outs {
    lassign $keep_out left bottom right top
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} { return 1 }
  }
  return 0
}
set bad_rows 0
foreach row [$block getRows] {
  incr bad_rows [intrudes [$row getBBox] $keep_outs]
}
set bad_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  if {[intrudes [$inst getBBox] $keep_outs]} { lappend bad_cells [$inst getName] }
}
verdict "keep-outs" [expr {$bad_rows + [llength $bad_cells] > 0}] \
  "$bad_rows rows and [llength $bad_cells] cells inside the RAM halos [lrange $bad_cells 0 3]"

# PINS
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} { return [list west $layer] }
      if {[$box xMax] == [$die xMax]} { return [list east $layer] }
      if {[$box yMax] == [$die yMax]} { return [list north $layer] }
      if {[$box yMin] == [$die yMin]} { return [list south $layer] }
      return [list inside $layer]
    }
  }
  return [list none none]
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    in_*             { set wanted {west {M4 M6}} }
    rs_* - oc_*      { set wanted {east {M4 M6}} }
    default          { set wanted {north {M5 M7}} }
  }
  lassign [pin_side $bterm] side layer
  if {$side ne [lindex $wanted 0] || $layer ni [lindex $wanted 1]} {
    lappend misplaced "$name ($side $layer)"
  }
}
verdict "pin sides" [expr {[llength $misplaced] > 0}] \
  "[llength $misplaced] pins off their edge or layer [lrange $misplaced 0 4]"

# Each scan pin pair stands above the strip of its chain, one sixteenth of the core width.
set strip [expr {[$core dx] / 16.0}]
set off_strip {}
for {set chain 0} {$chain < 16} {incr chain} {
  foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
    set bterm [$block findBTerm $port]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {$centre < [$core xMin] + $chain * $strip || $centre > [$core xMin] + ($chain + 1) * $strip} {
      lappend off_strip $port
    }
  }
}
verdict "scan pins" [expr {[llength $off_strip] > 0}] "[llength $off_strip] scan pins outside their strip [lrange $off_strip 0 3]"

# SCAN FLOPS
# Every flop of the clk domain is an SDFH whose SE comes from scan_en through buffers alone. The
# TAP and the synchronizer stages stay plain.
proc driven_by_scan_enable {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
# The spare flops stay out of the chains, and one is set aside while its SE is on its group's tie net.
set scan_flops 0
set spare_flops 0
set plain {}
set loose {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {^(spare_\d+_\d+)_flop$} $name -> group]} {
    set enable [[$inst findITerm SE] getNet]
    if {$enable ne "NULL" && [$enable getName] eq "${group}_low"} {
      incr spare_flops
      continue
    }
  }
  if {[string match SDFH* $master]} {
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL" || ![driven_by_scan_enable $enable]} {
      lappend loose $name
    }
  } elseif {[string match DFF* $master] && ![string match u_tap.* $name] && ![string match *_sync.* $name]} {
    lappend plain $name
  }
}
verdict "scan flops" [expr {$scan_flops == 0 || [llength $plain] > 0}] "$scan_flops SDFH, [llength $plain] plain flops outside the TAP and synchronizers [lrange $plain 0 3]"
verdict "scan enable" [expr {[llength $loose] > 0}] "[llength $loose] scan flops without scan_en or SI [lrange $loose 0 3], $spare_flops spare flops aside"

# CLOCK GATES
# Every clock gate must be open in shift, so its test enable comes from scan_en.
set gates 0
set closed {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set test_enable [[$inst findITerm SE] getNet]
  if {$test_enable eq "NULL" || ![driven_by_scan_enable $test_enable]} { lappend closed [$inst getName] }
}
verdict "clock gates" [expr {[llength $closed] > 0}] "$gates clock gates, [llength $closed] without scan_en on SE [lrange $closed 0 3]"

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures checks"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
