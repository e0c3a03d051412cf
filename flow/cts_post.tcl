# TREE TIMING
# Port budgets count from the mean clock arrival at the registers, so the constraints are read again
# with the tree in place before the macros are hung and timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# A chain's hops into SI and into its lockup latches carry data only while scan_en is high, which
# happens only in scan shift at ten clk periods. With the propagated tree, hops across clock-gate
# groups read up to 174 ps short at the clk period and took the setup repair's worst endpoints, so
# the flow times them at the shift period and keeps their hold check at the launch edge. The
# floorplan check proves that every SE comes from scan_en through buffers alone.
set shift_pins [get_pins -quiet {*/SI scan_lockup_*/D}]
set_multicycle_path -setup 10 -to $shift_pins
set_multicycle_path -hold 9 -to $shift_pins
utl::report "Shift hops at the shift period: [llength $shift_pins] pins"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Database names escape the brackets of flattened names, and the timer's do not.
proc clock_arrival {iterm} {
  set pin_name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  sta::redirect_string_begin
  report_arrival -scene slow [get_pins $pin_name]
  set report [sta::redirect_string_end]
  if {![regexp {\(clk \^\)\s+r\s+([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    utl::error FLW 901 "No clock arrival at $pin_name: $report"
  }
  return [expr {($early + $late) / 2.0}]
}

proc net_driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# CLOCK GATE GROUPS
# Latency balancing in the builder pads every branch towards the latest nested gate with delay
# buffers whose delay it takes from its own wire model. In run route3 that left the ungated
# registers 134 ps after the mean register arrival. The builder's delay buffers are taken out here
# and each group is padded to one target by chains whose length comes from the timer.
set block [ord::get_db_block]
set ::delay_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc tree_below {net} {
  set registers {}
  set gates {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set inst [$sink getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH|DFF|DLL)} $master]} {
        lappend registers $sink
      } elseif {[string match ICG* $master]} {
        if {[[$sink getMTerm] getName] eq "CLK"} { lappend gates $inst }
      } elseif {[string match clock_tap_* [$inst getName]]} {
        lappend gates $inst
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  return [list $registers $gates]
}

proc mean_arrival {sinks} {
  set total 0.0
  foreach sink $sinks { set total [expr {$total + [clock_arrival $sink]}] }
  return [expr {$total / [llength $sinks]}]
}

# A chain is kept as its list of buffers, the first one next to the net that feeds it.
proc lengthen_chain {name count} {
  set block [ord::get_db_block]
  lassign [dict get $::clock_chains $name] feed sink buffers
  set head [expr {[llength $buffers] ? [[lindex $buffers 0] findITerm A] : $sink}]
  lassign [[$head getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set index [llength $buffers]
    set buffer [odb::dbInst_create $block $::delay_cell "${name}_delay_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_delay_$index"]
    $net setSigType CLOCK
    $head disconnect
    $head connect $net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $feed
    set head [$buffer findITerm A]
    set buffers [linsert $buffers 0 $buffer]
  }
  dict set ::clock_chains $name [list $feed $sink $buffers]
}

proc shorten_chain {name count} {
  lassign [dict get $::clock_chains $name] feed sink buffers
  for {set i 0} {$i < $count && [llength $buffers]} {incr i} {
    set buffer [lindex $buffers 0]
    set buffers [lrange $buffers 1 end]
    set net [[$buffer findITerm Y] getNet]
    foreach load [$net getITerms] {
      if {[$load getInst] eq $buffer} continue
      $load disconnect
      $load connect $feed
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  dict set ::clock_chains $name [list $feed $sink $buffers]
  return $i
}

set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load getInst] eq $inst} continue
    $load disconnect
    $load connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
utl::report "Builder delay buffers taken out: $removed"
estimate_parasitics -placement

# GATE OUTPUTS
# An ICGx1 that drives more than the root buffer of its own tree (a gate whose few registers the
# builder left unbuffered) gets a buffer of its own at its output. Before the gates were regrouped,
# a lane gate driving its own and its nested gates' trees read 203 ps of slew.
set gate_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  set loads [lsearch -all -inline -not [lmap load [$output getITerms] {$load isInputSignal}] 0]
  if {[llength $loads] <= 1} continue
  set buffer [odb::dbInst_create $block $gate_buffer "[$inst getName]_output"]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "[$inst getName]_output"]
  $net setSigType CLOCK
  foreach load [$output getITerms] {
    if {![$load isInputSignal]} continue
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $output
  [$buffer findITerm Y] connect $net
}

# CLOCK ROOT
# The port's driver model drove the wire to the builder's first buffer, 92 ps with 178 ps of slew
# at the pin in trial rg1. A BUFx16f at the pin drives that wire instead.
set clock_port [$block findBTerm clk]
set port_box [$clock_port getBBox]
set core [$block getCoreArea]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clock_root]
$root_buffer setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$core yMax] - 2700}]
$root_buffer setPlacementStatus PLACED
set root_net [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
foreach load [[$block findNet clk] getITerms] {
  if {![$load isInputSignal]} continue
  $load disconnect
  $load connect $root_net
}
[$root_buffer findITerm A] connect [$block findNet clk]
[$root_buffer findITerm Y] connect $root_net
estimate_parasitics -placement

# Each group is the root or a clock gate. A branch of its top net that leads to registers alone is
# padded at its top, and a gate is padded at its clock pin, which also delays the groups below it.
set ::clock_groups {}
set top_nets [list root $root_net]
foreach inst [$block getInsts] {
  if {[string match clock_tap_* [$inst getName]]} {
    lappend top_nets [$inst getName] [[$inst findITerm Y] getNet]
    continue
  }
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [$block findInst "[$inst getName]_output"]
  lappend top_nets [$inst getName] [expr {$output eq "NULL" ? [[$inst findITerm GCLK] getNet] : [[$output findITerm Y] getNet]}]
}
set ::clock_chains {}
set branches {}
foreach {group net} $top_nets {
  set register_branches {}
  set registers {}
  set children {}
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} continue
    set inst [$sink getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF|DLL)} $master]} { lappend registers $sink; continue }
    if {[string match ICG* $master] || [string match clock_tap_* [$inst getName]]} { lappend children $inst; continue }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lassign [tree_below [$output getNet]] below gates
    lappend children {*}$gates
    if {[llength $gates] == 0 && [llength $below]} {
      lappend register_branches $sink
      lappend registers {*}$below
    } else {
      lappend registers {*}$below
    }
  }
  if {[llength $registers] == 0 && $group ne "root"} continue
  set index 0
  foreach sink $register_branches {
    dict set ::clock_chains "${group}_registers_$index" [list $net $sink {}]
    dict lappend branches $group "${group}_registers_$index"
    incr index
  }
  if {$group ne "root"} {
    set clock_pin [[$block findInst $group] findITerm [expr {[string match clock_tap_* $group] ? "A" : "CLK"}]]
    dict set ::clock_chains "${group}_clock" [list [$clock_pin getNet] $clock_pin {}]
  }
  # Children go in order of name. Sorted as database handles they followed the handles' addresses,
  # so the delay buffers were made in another order from run to run and the global route, which
  # takes nets in the order of their ids, came out different (rebuild rb7).
  set named {}
  foreach child $children { dict set named [$child getName] $child }
  dict set ::clock_groups $group [list $registers [lmap name [lsort [dict keys $named]] {dict get $named $name}]]
}

proc group_means {} {
  set means {}
  dict for {group figures} $::clock_groups {
    if {[llength [lindex $figures 0]]} { dict set means $group [mean_arrival [lindex $figures 0]] }
  }
  return $means
}

proc descendants {group} {
  set found [list $group]
  foreach child [lindex [dict get $::clock_groups $group] 1] {
    set name [$child getName]
    if {[dict exists $::clock_groups $name]} { lappend found {*}[descendants $name] }
  }
  return $found
}

dict for {group figures} $::clock_groups {
  foreach child [lindex $figures 1] { dict set ::clock_parent [$child getName] $group }
}
set ::clock_branches $branches
if {![info exists ::clock_parent]} { set ::clock_parent {} }

# A gate takes the pad that it and every group below it have in common, and each register branch
# takes the rest of its own group's need. Pads set on a gate in the same round count for the
# groups below it.
proc balance_groups {rounds} {
  for {set round 0} {$round <= $rounds} {incr round} {
    set means [group_means]
    if {![info exists ::clock_target]} { set ::clock_target [tcl::mathfunc::max {*}[dict values $means]] }
    utl::report [format "Group balancing round %d: target %.0f ps, group means %.0f to %.0f ps" \
      $round $::clock_target [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
    if {$round == $rounds} break
    set applied {}
    set moved 0
    foreach group [descendants root] {
      set inherited 0.0
      set above $group
      while {[dict exists $::clock_parent $above]} {
        set above [dict get $::clock_parent $above]
        if {[dict exists $applied $above]} { set inherited [expr {$inherited + [dict get $applied $above]}] }
      }
      set gate_pad 0.0
      if {$group ne "root"} {
        set common 1e9
        foreach below [descendants $group] { set common [expr {min($common, $::clock_target - [dict get $means $below])}] }
        set steps [expr {round(($common - $inherited) / $::stage_delay)}]
        if {$steps > 0} { lengthen_chain "${group}_clock" $steps; incr moved }
        if {$steps < 0} {
          set steps [expr {-[shorten_chain "${group}_clock" [expr {-$steps}]]}]
          if {$steps < 0} { incr moved }
        }
        set gate_pad [expr {$steps * $::stage_delay}]
        dict set applied $group $gate_pad
      }
      if {[dict exists $::clock_branches $group]} {
        set need [expr {$::clock_target - [dict get $means $group] - $inherited - $gate_pad}]
        set steps [expr {round($need / $::stage_delay)}]
        foreach chain [dict get $::clock_branches $group] {
          if {$steps > 0} { lengthen_chain $chain $steps; incr moved }
          if {$steps < 0 && [shorten_chain $chain [expr {-$steps}]]} { incr moved }
        }
        if {$group eq "root"} { set root_steps $steps }
      }
    }
    estimate_parasitics -placement

    # The delay of one chain stage is taken from the root registers' first pad.
    if {![info exists ::stage_measured] && [info exists root_steps] && $root_steps > 0} {
      set before [dict get $means root]
      set ::stage_delay [expr {([mean_arrival [lindex [dict get $::clock_groups root] 0]] - $before) / $root_steps}]
      set ::stage_measured 1
      utl::report [format "Group balancing: %.1f ps a chain stage" $::stage_delay]
    }
    if {$moved == 0} break
  }
}

set ::stage_delay 24.0
balance_groups 3
set chain_buffers 0
dict for {name chain} $::clock_chains { incr chain_buffers [llength [lindex $chain 2]] }
utl::report "Group balancing: $chain_buffers delay buffers in [dict size $::clock_chains] chains"

# UNGATED TREE
# Every net of the register tree above the clock gates, with the arrival at its driver. The lane
# gates are closed during BIST, so the RAMs must hang on one of these.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set ungated {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [net_driver_pin $net]
  if {$driver ne ""} {
    dict set ungated [$net getName] [list [clock_arrival $driver] [$driver getInst]]
  }
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} continue
    set master [[$sink getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} continue
    foreach output [[$sink getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
}
utl::report "Ungated clock tree: [dict size $ungated] nets"

# MACRO CLOCK PINS
# Each RAM is hung on the ungated branch whose arrival is about 50 ps ahead of its own driving flops,
# so its inputs see no added hold need. The 50 ps come out of their setup budget. A branch driven
# from more than 20 um away pays 0.5 ps for every further micron.
set macro_lead 50.0

# Each RAM gets a clock buffer of its own at its pin. Hung straight on a branch, a RAM's 190 fF
# slowed the branch and every register under it by up to 200 ps in the first trees of this RTL.
set ram_clock_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffer_delay 35.0
set ::macro_targets {}
set ::macro_flops {}
set reach 20.0
set distance_weight 0.5
dict for {name original} $::macro_clock_nets {
  set inst [$block findInst $name]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend inputs [get_pins "$name/[[$iterm getMTerm] getName]"]
    }
  }
  set arrivals {}
  set flops {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    if {![regexp {^(SDFH|DFF)} [get_property $cell ref_name]]} continue
    set clock_pin [[sta::sta_to_db_inst $cell] findITerm CLK]
    lappend flops $clock_pin
    lappend arrivals [clock_arrival $clock_pin]
  }
  dict set ::macro_flops $name $flops
  if {[llength $arrivals] == 0} {
    [$inst findITerm clk] connect [$block findNet $original]
    utl::warn FLW 902 "$name has no driving flops, kept on $original"
    continue
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $macro_lead}]
  dict set ::macro_targets $name $target

  set box [[$inst findITerm clk] getBBox]
  set near {}
  dict for {net figures} $ungated {
    lassign $figures arrival driver
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / $micron}]
    lappend near [list $net $arrival $distance]
  }
  set best ""
  set best_cost 1e9
  foreach candidate $near {
    lassign $candidate net arrival distance
    set late [expr {max(0.0, $arrival + $buffer_delay - $target)}]
    set cost [expr {abs($arrival + $buffer_delay - $target) + 2.0 * $late + $distance_weight * max(0.0, $distance - $reach)}]
    if {$cost < $best_cost} { set best $candidate; set best_cost $cost }
  }
  lassign $best net arrival distance
  set buffer [odb::dbInst_create $block $ram_clock_buffer ${name}_clock_buffer]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set ram_clock [odb::dbNet_create $block ${name}_clock]
  $ram_clock setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $net]
  [$buffer findITerm Y] connect $ram_clock
  [$inst findITerm clk] connect $ram_clock
  utl::report [format "%s clocked from %s, %.0f ps against a target of %.0f ps, driver %.0f um away (%d driving flops)" \
    $name $net $arrival $target $distance [llength $arrivals]]
}

# RAM CLOCK ARRIVAL
# The branch's own arrival leaves out the wire to the RAM's buffer, so a RAM that still arrives
# after its target has its buffer moved one level up the branch, for at most three rounds.
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set moved 0
  dict for {name target} $::macro_targets {
    set pin [[$block findInst $name] findITerm clk]
    set arrival [clock_arrival $pin]
    if {$arrival <= $target + 5.0} continue
    set feed [[[net_driver_pin [$pin getNet]] getInst] findITerm A]
    set driver [net_driver_pin [$feed getNet]]
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || ![dict exists $ungated [[$input getNet] getName]]} continue
    $feed disconnect
    $feed connect [$input getNet]
    incr moved
    utl::report [format "%s arrives at %.0f ps against %.0f ps, moved up to %s" $name $arrival $target [[$input getNet] getName]]
  }
  if {$moved == 0} break
}

global_connect

# REPAIR
# Setup repair can be left to later stages (CTS_REPAIR_SETUP = 0) while the RTL still misses by
# more than sizing can recover. Hold is always repaired here, on the built tree.
estimate_parasitics -placement
if {$::env(CTS_REPAIR_SETUP)} {
  repair_timing_helper -setup
}

# Setup repair and the legalization of the chains moved the gated groups by up to 30 ps against
# the ungated registers in variant bal, so the groups are balanced once more before hold repair.
detailed_placement
estimate_parasitics -placement
balance_groups 1

# The second balancing moves the RAMs' driving flops as well, so each RAM's lead is set again
# with a chain ahead of its clock buffer, or with its buffer moved one level up the branch.
estimate_parasitics -placement
dict for {name flops} $::macro_flops {
  set pin [[$block findInst $name] findITerm clk]
  set target [expr {[mean_arrival $flops] - $macro_lead}]
  set error [expr {$target - [clock_arrival $pin]}]
  if {abs($error) <= 15.0} continue
  set feed [[[net_driver_pin [$pin getNet]] getInst] findITerm A]
  set chain "${name}_ram"
  if {![dict exists $::clock_chains $chain]} { dict set ::clock_chains $chain [list [$feed getNet] $feed {}] }
  if {$error > 0} {
    lengthen_chain $chain [expr {round($error / $::stage_delay)}]
  } elseif {![shorten_chain $chain [expr {round(-$error / $::stage_delay)}]]} {
    set input [[[net_driver_pin [$feed getNet]] getInst] findITerm A]
    if {$input ne "NULL" && [dict exists $ungated [[$input getNet] getName]]} {
      $feed disconnect
      $feed connect [$input getNet]
    }
  }
  utl::report [format "%s lead set again from %.0f ps" $name [expr {$macro_lead + $error}]]
}
# HOLD MARGIN
# From this stage to the extracted route of run route3 the RAM inputs lost up to 25.6 ps of hold,
# the other functional endpoints up to 21 ps, and the chain hops into SI at most 12.6 ps
# (runs/hold-margin.rst). Every endpoint is first repaired to the flow's margin. The functional
# endpoints are then repaired to 20 ps with the shift hops' hold check moved a period earlier,
# because at 20 ps the hops alone took 25,797 hold buffers in trial rg2. The hops get their own
# check back afterwards. The RAM clock pins carry 10 ps more hold
# uncertainty than the clock's 8 ps throughout.
set_clock_uncertainty -hold 18 [get_pins {u_ram_*.u_macro/clk}]
estimate_parasitics -placement
repair_timing_helper -hold
set_multicycle_path -hold 10 -to $shift_pins
repair_timing -hold -hold_margin 20 -skip_last_gasp -verbose
set_multicycle_path -hold 9 -to $shift_pins
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
