# CLOCK GATE REGIONS
# The lane and core gates each drove registers from the west ingress to the east banks, and the
# synthesis gates below them added a second die-wide tree, so insertion at SS reached 750 ps. Here
# the nested enables of every gated register are combined into one, and each enable gets a gate of
# its own in every region where it has registers. Every gate then hangs on the trunk and drives only
# nearby registers. The stitch that follows sees these gates as the clock groups.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set region_columns 4
set region_rows 3
set region_width [expr {([$core xMax] - [$core xMin]) / double($region_columns)}]
set region_height [expr {([$core yMax] - [$core yMin]) / double($region_rows)}]
set compact_span [expr {60.0 * $micron}]     ;# an enable whose registers fit in this box keeps one gate
set smallest_group 16                        ;# registers; fewer join the enable's nearest group
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set clock_net [$block findNet clk]

proc region_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc region_centre {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  list [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]
}

# Gated sinks by enable chain
set old_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend old_gates $inst }
}
set enables {}
set sinks_of {}
foreach gate $old_gates {
  set chain [list $gate]
  set top $gate
  while 1 {
    set driver [region_driver [[$top findITerm CLK] getNet]]
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} break
    set top [$driver getInst]
    set chain [linsert $chain 0 $top]
  }
  if {[[$top findITerm CLK] getNet] ne $clock_net} {
    utl::error FLW 910 "Clock gate [$gate getName] is not fed from clk through gates alone"
  }
  # The key keeps the top gate, so that each lane and the core keep gates of their own.
  set key [concat [list [$top getName]] [lmap link $chain {[[$link findITerm ENA] getNet] getName}]]
  set sinks {}
  foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$sink isInputSignal]} continue
    set sink_master [[[$sink getInst] getMaster] getName]
    if {[string match ICG* $sink_master]} continue
    if {![regexp {^(SDFH|DFF|DLL)} $sink_master]} {
      utl::error FLW 911 "Gated clock of [$gate getName] drives [[$sink getInst] getName], not a register"
    }
    lappend sinks $sink
  }
  if {[llength $sinks] == 0} continue
  if {![dict exists $enables $key]} {
    dict set enables $key [list [lmap link $chain {[$link findITerm ENA] getNet}] [[$gate findITerm SE] getNet] \
      [$gate getName] [$gate getMaster] [$top getName]]
  }
  dict lappend sinks_of $key {*}$sinks
}

# Gates by region
# The old gates give up their names first, since a compact enable keeps its gate's name.
foreach gate $old_gates { $gate rename "[$gate getName]_replaced" }
set used_names {}
set new_gates 0
set combined 0
foreach key [dict keys $sinks_of] {
  set sinks [dict get $sinks_of $key]
  lassign [dict get $enables $key] enable_nets test_enable leaf_name master top_name
  if {[regexp {^clock_gate_[0-9]+$} $leaf_name]} {
    set base $leaf_name
  } elseif {[regexp {^u_gate_([a-z0-9]+)\.u_cell} $top_name -> unit]} {
    set base clock_gate_$unit
  } else {
    set base clock_gate_[regsub -all {[^A-Za-z0-9]+} $leaf_name _]
  }
  while {[dict exists $used_names $base]} { append base _x }
  dict set used_names $base 1
  if {[llength $enable_nets] > 1} { incr combined }

  set xs [lmap sink $sinks {lindex [[$sink getInst] getLocation] 0}]
  set ys [lmap sink $sinks {lindex [[$sink getInst] getLocation] 1}]
  set compact [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $compact_span &&
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $compact_span}]
  set groups {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    set column [expr {min($region_columns - 1, int(($x - [$core xMin]) / $region_width))}]
    set row [expr {min($region_rows - 1, int(($y - [$core yMin]) / $region_height))}]
    dict lappend groups [expr {$compact ? 0 : $row * $region_columns + $column}] $sink
  }

  # Small groups join the nearest large one
  set large [dict filter $groups script {region members} {expr {[llength $members] >= $smallest_group}}]
  if {[dict size $large] == 0} { set large [dict create 0 $sinks]; set groups $large }
  dict for {region members} $groups {
    if {[dict exists $large $region]} continue
    lassign [region_centre $members] x y
    set best ""
    set best_distance 1e30
    dict for {other other_members} $large {
      lassign [region_centre $other_members] other_x other_y
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$distance < $best_distance} { set best $other; set best_distance $distance }
    }
    dict lappend large $best {*}$members
  }

  dict for {region members} $large {
    set name [expr {[dict size $large] == 1 ? $base : "${base}_r$region"}]
    set gate [odb::dbInst_create $block $master $name]
    $gate setLocation {*}[region_centre $members]
    $gate setPlacementStatus PLACED
    set gated [odb::dbNet_create $block "${name}_clock"]
    $gated setSigType CLOCK
    [$gate findITerm CLK] connect $clock_net

    # A nested pair opens only when both enables are high, and both gates share scan_en as test
    # enable, so one gate with the AND of the enables passes the same edges. Each gate gets its
    # own AND beside it, so that the wires to the gates carry only the original enables.
    set enable [lindex $enable_nets 0]
    set step 0
    foreach inner [lrange $enable_nets 1 end] {
      set and_gate [odb::dbInst_create $block $and_master "${name}_enable_$step"]
      $and_gate setLocation {*}[region_centre $members]
      $and_gate setPlacementStatus PLACED
      set combined_net [odb::dbNet_create $block "${name}_enable_$step"]
      [$and_gate findITerm A] connect $enable
      [$and_gate findITerm B] connect $inner
      [$and_gate findITerm Y] connect $combined_net
      set enable $combined_net
      incr step
    }
    [$gate findITerm ENA] connect $enable
    [$gate findITerm SE] connect $test_enable
    [$gate findITerm GCLK] connect $gated
    foreach sink $members {
      $sink disconnect
      $sink connect $gated
    }
    incr new_gates
  }
}

# Old gates
set old_nets [lmap gate $old_gates {[$gate findITerm GCLK] getNet}]
foreach gate $old_gates { odb::dbInst_destroy $gate }
foreach gated $old_nets {
  if {$gated ne "NULL" && [llength [$gated getITerms]] == 0 && [llength [$gated getBTerms]] == 0} {
    odb::dbNet_destroy $gated
  }
}
set removed [llength $old_gates]
utl::report "Clock gate regions: $removed gates replaced by $new_gates in [dict size $sinks_of] enables, $combined nested enables combined"

# ENABLE NETS
# The enables now reach many gates across the die, and the next repair would come only after
# global routing, so their slew and load are repaired here.
estimate_parasitics -placement
repair_design_helper
