# SCAN SWAP
# SI is looped to the flop's own QN until the chains are stitched after placement, so with
# scan_en low every flop keeps its function. scan_candidates comes from the floorplan's own hook.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set candidates [scan_candidates]
set scan_names {}
foreach inst $candidates {
  set name [$inst getName]
  lappend scan_names $name
  set master [scan_master $inst]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]

  $inst rename ${name}_plain
  set scan_flop [odb::dbInst_create $block $master $name]
  odb::dbInst_destroy $inst

  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SI] connect $output
}

# CLOCK-GATE TEST ENABLES
# Synthesis ties the test enable of every clock gate it inserts low. Each one joins the flops on
# the scan-enable tree, so every flop behind it is clocked in shift, and a tie cell left without
# loads is removed.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set gate_pins {}
foreach inst $gates {
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { set tie [$iterm getInst] }
  }
  if {$tie eq ""} continue
  $test_enable disconnect
  lappend gate_pins $test_enable
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# SCAN-ENABLE TREE
# Every resize of a flop makes the resizer estimate each net on the flop again, so with one scan_en
# net of 30,000 pins a repair that sizes flops does not finish. The scan enable gets a buffer tree
# of fanout 32 here, in name order, and its nets are held, so that timing-driven placement neither
# removes it with the other buffers nor repairs it. The tree is built again by location after
# global placement (flow/scan_enable.tcl).
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set sinks [lmap name [lsort -dictionary $scan_names] {[$block findInst $name] findITerm SE}]
lappend sinks {*}$gate_pins
for {set level 0} {[llength $sinks] > 32} {incr level} {
  set drivers {}
  for {set first 0} {$first < [llength $sinks]} {incr first 32} {
    set index [llength $drivers]
    set net [odb::dbNet_create $block scan_enable_${level}_$index]
    set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_${level}_$index]
    [$buffer findITerm Y] connect $net
    foreach sink [lrange $sinks $first [expr {$first + 31}]] { $sink connect $net }
    lappend drivers [$buffer findITerm A]
  }
  set sinks $drivers
}
foreach sink $sinks { $sink connect $scan_enable }
foreach net [$block getNets] {
  if {[string match scan_enable_* [$net getName]]} { $net setDoNotTouch 1 }
}

set kept 0
foreach inst [$block getInsts] {
  if {![string match DFF* [[$inst getMaster] getName]]} continue
  incr kept
  if {![string match u_tap.* [$inst getName]]} { utl::report "Kept plain outside the TAP: [$inst getName]" }
}
utl::report "Scan swap: [llength $candidates] flops replaced by SDFH, $kept kept plain, [llength $gate_pins] clock gates moved from a tie to scan_en"
