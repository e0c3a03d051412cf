# ECO APPLICATION
# Applies the threshold-voltage swaps that flow/eco.tcl chose to the detail-routed database of the
# base run, in a session with no timer, resizer or router loaded, so that no callback touches the
# wires. Each swap must find its instance on the master the list names, and keep its outline and
# pin shapes; every net that had wires before must have them after.
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_pins.tcl]
source $::env(PLATFORM_TCL)
read_db $::env(ECO_INPUT_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

proc wired_nets {} {
  set count 0
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr count }
  }
  return $count
}

set wired_before [wired_nets]
set count 0
set in [open $::env(ECO_SWAP_LIST)]
while {[gets $in line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 920 "ECO apply: no instance $name" }
  if {[[$inst getMaster] getName] ne $old} {
    utl::error FLW 921 "ECO apply: $name is a [[$inst getMaster] getName], not a $old"
  }
  set master [$db findMaster $new]
  if {$master eq "NULL"} { utl::error FLW 922 "ECO apply: no master $new" }
  if {[pin_shapes [$inst getMaster]] ne [pin_shapes $master]} {
    utl::error FLW 923 "ECO apply: $old and $new differ in outline or pins"
  }
  if {![$inst swapMaster $master]} { utl::error FLW 924 "ECO apply: $name could not take $new" }
  incr count
}
close $in
# NET NAMES
# The clock hooks name some nets after the instance that drives them (clock_root, the region taps,
# the delay and enable cells: 519 on the global route of rebuild rb3). A Verilog netlist may not
# use one name for a wire and an instance, and Yosys refused sign-off's netlist of that database
# for it. Each such net takes the suffix _net; names, not connections, change.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new "${name}_net"
  set k 0
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} { set new "${name}_net[incr k]" }
  if {![$net rename $new]} { utl::error FLW 926 "ECO apply: net $name could not be renamed" }
  incr renamed
}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    utl::error FLW 927 "ECO apply: net [$net getName] still shares its name with an instance"
  }
}
utl::report "ECO apply: $renamed nets renamed that shared a name with an instance"

set wired_after [wired_nets]
if {$wired_after != $wired_before} {
  utl::error FLW 925 "ECO apply: $wired_before nets had wires before the swaps and $wired_after after"
}
utl::report "ECO apply: $count swaps, $wired_after nets keep their wires"
orfs_write_db $::env(ECO_OUTPUT_ODB)
