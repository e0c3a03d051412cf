# CLOCK WIRES
# The tree is routed on M5 and above, whose resistance is a third of the platform's default estimate.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The builder would put the RAMs on a macro tree of their own, clocked well before the flops. They are
# taken off the clock here and hung on the register tree once it is built.
set ::macro_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  dict set ::macro_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
utl::report "Clock pins of [dict size $::macro_clock_nets] RAMs taken off the clock before the tree"

# UNGATED REGISTERS BY REGION
# The builder's single tree for the ungated registers, sparse over the whole die, spread them by
# 84 ps at SS in run rb1, the most of any group. Each region of the clock gates (see
# flow/clock_regions.tcl) gets a tap buffer for its ungated registers instead, which the builder
# hangs on the trunk beside the gates and which the balancing pads like a gate.
set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_grid.tcl]
set clock_net [$block findNet clk]
set shares {}
foreach sink [$clock_net getITerms] {
  if {![$sink isInputSignal]} continue
  set inst [$sink getInst]
  if {![regexp {^(SDFH|DFF|DLL)} [[$inst getMaster] getName]]} continue
  set kept [odb::dbStringProperty_find $inst clock_group]
  if {$kept ne "NULL"} {
    set tap [$kept getValue]
  } else {
    lassign [$inst getLocation] x y
    set tap [clock_region_tap $block $x $y]
  }
  dict lappend shares $tap $sink
}
set tap_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
dict for {name sinks} $shares {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set tap [odb::dbInst_create $block $tap_master $name]
  $tap setLocation [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]
  $tap setPlacementStatus PLACED
  set tapped [odb::dbNet_create $block $name]
  $tapped setSigType CLOCK
  foreach sink $sinks {
    $sink disconnect
    $sink connect $tapped
  }
  [$tap findITerm A] connect $clock_net
  [$tap findITerm Y] connect $tapped
}
utl::report "Ungated registers on [dict size $shares] region taps"
