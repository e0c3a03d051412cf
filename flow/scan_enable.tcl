# SCAN-ENABLE TREE
# The scan swap's tree in name order is held through global placement. It is replaced here by one
# built on the placed sinks: leaves of at most 32 sinks with a buffer at each centroid, and the same
# again for each level of buffers up to the port. The new nets are not held, so placement repair can
# size and buffer them, and detailed placement legalizes the buffers.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set fanout 32

proc scan_enable_centre {inst} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

# Port buffer
# The port buffer stays as the root, so the port keeps its single load.
set root [[$block findBTerm scan_en] getNet]
set port_loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} { lappend port_loads $iterm }
}
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set root [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}

# Old tree
set buffers {}
set sinks {}
set pending [list $root]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[string match INV* $master]} {
      utl::error FLW 910 "Inverter [$inst getName] in the scan-enable tree, which this rebuild cannot keep."
    } else {
      lappend sinks [list $iterm {*}[scan_enable_centre $inst]]
    }
  }
}
set gates 0
set flops 0
set others {}
foreach sink $sinks {
  set iterm [lindex $sink 0]
  set master [[[$iterm getInst] getMaster] getName]
  if {[[$iterm getMTerm] getName] ne "SE"} {
    lappend others [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  } elseif {[string match SDFH* $master]} {
    incr flops
  } elseif {[string match ICG* $master]} {
    incr gates
  } else {
    lappend others [[$iterm getInst] getName]/SE
  }
}
utl::report "Scan-enable tree: [llength $buffers] buffers removed, $flops scan flops, $gates clock gates, [llength $others] other loads [lrange $others 0 7]"

foreach sink $sinks { [lindex $sink 0] disconnect }
set old_nets [lmap inst $buffers {[$inst findITerm Y] getNet}]
foreach inst $buffers { odb::dbInst_destroy $inst }
foreach net $old_nets { odb::dbNet_destroy $net }

# Regrouping
# Each cut goes across the longer side of the group's bounding box, at the count that gives both
# halves whole leaves, so every leaf holds at most 32 sinks.
proc scan_enable_split {sinks groups} {
  if {$groups <= 1} { return [list $sinks] }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $sinks]
  set first_groups [expr {$groups / 2}]
  set cut [expr {round(double([llength $sinks]) * $first_groups / $groups)}]
  concat [scan_enable_split [lrange $sorted 0 $cut-1] $first_groups] \
    [scan_enable_split [lrange $sorted $cut end] [expr {$groups - $first_groups}]]
}

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set created 0
for {set level 0} {[llength $sinks] > $fanout} {incr level} {
  set drivers {}
  set index 0
  foreach group [scan_enable_split $sinks [expr {([llength $sinks] + $fanout - 1) / $fanout}]] {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    set net [odb::dbNet_create $block scan_enable_${level}_$index]
    set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_${level}_$index]
    $buffer setLocation [expr {round($x * $micron - [$buffer_master getWidth] / 2.0)}] \
      [expr {round($y * $micron - [$buffer_master getHeight] / 2.0)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    foreach sink $group { [lindex $sink 0] connect $net }
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr index
    incr created
  }
  utl::report "Scan-enable level $level: $index buffers"
  set sinks $drivers
}
foreach sink $sinks { [lindex $sink 0] connect $root }
utl::report "Scan-enable tree: $created buffers in $level levels, [llength $sinks] loads on [$root getName]"

# SUPPLY PINS
source [file join [file dirname [info script]] connect_supplies.tcl]
