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
