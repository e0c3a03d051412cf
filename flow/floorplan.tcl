# SCAN FLOPS
# Every plain DFFHQN of the clk domain becomes the SDFH of the same drive and Vt. The TAP and the
# synchronizer stages stay plain, because the TAP holds the test mode and a first stage takes a
# foreign signal.
proc scan_candidates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} continue
    if {[string match u_tap.* $name] || [string match *_sync.* $name]} continue
    lappend found $inst
  }
  return $found
}

proc scan_master {inst} {
  return [[ord::get_db] findMaster [string map {DFFHQN SDFH} [[$inst getMaster] getName]]]
}

# CASE-ANALYSIS CELLS
# The mode constraints hold these buffers' outputs, so no repair step may remove or resize them.
# The resizer cannot buffer a net that has a dont_touch load (RSZ-3006 on mbist_busy in
# timing-driven placement), so each one gets a feed buffer of its own, and only the short net
# between the two is held. The rest of the input net stays free for repair. Net and buffer
# names differ, because Verilator rejects an instance named like a net.
set block [ord::get_db_block]
set held {u_tap.u_test_mode.u_cell u_mbist.u_select.u_cell}
foreach name $held {
  set input [[$block findInst $name] findITerm A]
  set source [$input getNet]
  set feed_net [odb::dbNet_create $block [string map {. _} $name]_fed]
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] [string map {. _} $name]_feed]
  $input disconnect
  [$feed findITerm A] connect $source
  [$feed findITerm Y] connect $feed_net
  $input connect $feed_net
  set_dont_touch [get_nets [$feed_net getName]]
}
set_dont_touch [get_cells $held]

# DIE SIZE
# The core holds the standard cells and RAMs at the target utilization, with the long axis west
# to east. The flops are swapped for scan flops after the floorplan's timing repair, which would
# otherwise chase the unbuffered scan enable, but their scan area is counted here.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]

set scan_masters {}
foreach inst [scan_candidates] {
  dict set scan_masters [$inst getName] [scan_master $inst]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_masters [$inst getName]]} {
    set master [dict get $scan_masters [$inst getName]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is fixed at RTL freeze (the specification's die-area goal): 333.94 x 208.71 um, the
# 1.6:1 rectangle that 53% utilization gave the frozen RTL. It is put on the site grid (6,184 sites
# by 773 rows, 69,695.8 um2), and the core lies inside it by the margin on each side. The netlist's
# own area only reports the utilization that this outline gives.
set margin $::env(FLOORPLAN_MARGIN)
set die_height [expr {$row_height * round(208.71 / $row_height)}]
set die_width [expr {$site_width * round(333.94 / $site_width)}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]

utl::report [format "Die size: cells %.1f um2, RAMs %.1f um2, die %.2f x %.2f um, core at %.1f%%" \
  $cell_area $macro_area $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
