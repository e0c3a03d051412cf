# SCAN STITCH
# The chains are stitched from the global placement. Each chain takes an equal share of the scan
# flops, west to east, and walks its region from its scan_in pin on the north edge down and back
# up to its scan_out pin. Hook scripts are sourced inside a procedure, so shared state is global.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::scan_chain_count 16
set ::scan_band_height 10.0       ;# um, rows of the walk
set ::scan_cluster_gap 6.0        ;# um, empty x span that splits a band
set ::scan_group_radius 12.0      ;# um, a walk stays in its clock group within this reach
set ::scan_hop_target 18.0        ;# um, below the 25 um hop limit so legalization has room
set ::scan_pin_reach 20.0         ;# um, the same for the pin hops, where the flops move

# CLOCK GROUPS
# A flop's clock group is the clock gate or clock port reached through buffers and inverters, so a
# built clock tree gives the same groups as the placed netlist.
proc scan_clock_group {net} {
  if {[dict exists $::scan_group_of [$net getName]]} { return [dict get $::scan_group_of [$net getName]] }
  set group ""
  foreach bterm [$net getBTerms] { set group [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {$group ne "" || ![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs $pin }
    }
    if {[llength $inputs] == 1 && [regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      set group [scan_clock_group [[lindex $inputs 0] getNet]]
    } else {
      set group [$driver getName]
    }
  }
  dict set ::scan_group_of [$net getName] $group
  return $group
}

source [file join [file dirname [info script]] clock_grid.tcl]

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# RAM KEEP-OUTS
# Global placement leaves some flops over a RAM, and legalization moves them to the nearest free
# edge, 15 um and more. Such a flop is taken at the edge that legalization will choose.
set ::scan_keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::scan_keepouts [list [expr {double([$box xMin]) / $micron - 2.0}] [expr {double([$box yMin]) / $micron - 2.0}] \
    [expr {double([$box xMax]) / $micron + 2.0}] [expr {double([$box yMax]) / $micron + 2.0}]]
}

proc scan_covering {x y} {
  foreach box $::scan_keepouts {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} { return $box }
  }
  return ""
}

proc scan_outside {x y} {
  for {set step 0} {$step < 4} {incr step} {
    set box [scan_covering $x $y]
    if {$box eq ""} break
    lassign $box left bottom right top
    set best ""
    foreach candidate [list [list $left $y] [list $right $y] [list $x $bottom] [list $x $top]] {
      set distance [scan_distance [list $x $y] $candidate]
      set free [expr {[scan_covering {*}$candidate] eq "" && [lindex $candidate 1] > $::scan_core_bottom}]
      set key [list [expr {!$free}] $distance]
      if {$best eq "" || [lindex $key 0] < [lindex $best 0] || ([lindex $key 0] == [lindex $best 0] && $distance < [lindex $best 1])} {
        set best [concat $key [list $candidate]]
      }
    }
    lassign [lindex $best 2] x y
  }
  return [list $x $y]
}

# SCAN FLOPS
# A record is {name x y group} in microns, at the cell centre.
set ::scan_core_bottom [expr {double([[$block getCoreArea] yMin]) / $micron}]
set ::scan_group_of [dict create]
set records {}
set outside 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set clock [[$inst findITerm CLK] getNet]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  set free [scan_outside $x $y]
  if {$free ne [list $x $y]} { incr outside }
  # An ungated flop belongs to the tap of its region, which the clock tree stage builds from the
  # group kept here, so that a hop between regions gets a lockup latch.
  set group [scan_clock_group $clock]
  if {$group eq "clk"} {
    lassign [$inst getLocation] origin_x origin_y
    set group [clock_region_tap $block $origin_x $origin_y]
    odb::dbStringProperty_create $inst clock_group $group
  }
  lappend records [list [$inst getName] {*}$free $group]
}
utl::report "Scan stitch: $outside flops over a RAM taken at its edge"
set records [lsort -real -index 1 [lsort -real -index 2 [lsort -dictionary -index 0 $records]]]
set flop_count [llength $records]

# CHAIN REGIONS
# Equal counts in x order. Where a region boundary falls in a narrow channel of the RAM row, the
# smaller side of the channel joins the larger, and an equal number of flops above the row goes
# back across the boundary. Otherwise a thin sliver of a channel has gaps longer than a hop.
set chains {}
for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $::scan_chain_count}]
  set last [expr {($chain + 1) * $flop_count / $::scan_chain_count - 1}]
  lappend chains [lrange $records $first $last]
}

set core [$block getCoreArea]
set row_top 0.0
set rams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend rams [list [expr {double([$box xMin]) / $micron}] [expr {double([$box xMax]) / $micron}]]
  set row_top [expr {max($row_top, double([$box yMax]) / $micron)}]
}
set row_top [expr {$row_top + 2.0}]
set channels {}
set left [expr {double([$core xMin]) / $micron}]
foreach ram [lsort -real -index 0 $rams] {
  lassign $ram ram_left ram_right
  if {$ram_left - $left > 0.5 && $ram_left - $left < 40.0} { lappend channels [list [expr {$left - 2.0}] [expr {$ram_left + 2.0}]] }
  set left [expr {max($left, $ram_right)}]
}
set right [expr {double([$core xMax]) / $micron}]
if {$right - $left > 0.5 && $right - $left < 40.0} { lappend channels [list [expr {$left - 2.0}] [expr {$right + 2.0}]] }

proc scan_split {records channel row_top} {
  lassign $channel left right
  set inside {}
  set above {}
  foreach record $records {
    lassign $record name x y
    if {$y < $row_top && $x >= $left && $x <= $right} {
      lappend inside $record
    } elseif {$y >= $row_top} {
      lappend above $record
    }
  }
  return [list $inside $above]
}

for {set chain 0} {$chain < $::scan_chain_count - 1} {incr chain} {
  set west [lindex $chains $chain]
  set east [lindex $chains $chain+1]
  foreach channel $channels {
    lassign [scan_split $west $channel $row_top] west_inside west_above
    lassign [scan_split $east $channel $row_top] east_inside east_above
    if {![llength $west_inside] || ![llength $east_inside]} continue
    if {[llength $west_inside] < [llength $east_inside]} {
      set count [llength $west_inside]
      if {[llength $east_above] < $count} continue
      set back [lrange [lsort -real -index 1 $east_above] 0 $count-1]
      set moved $west_inside
    } else {
      set count [llength $east_inside]
      if {[llength $west_above] < $count} continue
      set back [lrange [lsort -real -decreasing -index 1 $west_above] 0 $count-1]
      set moved $east_inside
    }
    set leaving [dict create]
    foreach record [concat $back $moved] { dict set leaving [lindex $record 0] 1 }
    set west_side {}
    foreach record $west {
      if {![dict exists $leaving [lindex $record 0]]} { lappend west_side $record }
    }
    set east_side {}
    foreach record $east {
      if {![dict exists $leaving [lindex $record 0]]} { lappend east_side $record }
    }
    if {[llength $west_inside] < [llength $east_inside]} {
      set west [concat $west_side $back]
      set east [concat $east_side $moved]
    } else {
      set west [concat $west_side $moved]
      set east [concat $east_side $back]
    }
  }
  lset chains $chain $west
  lset chains $chain+1 $east
}

# GAP BRIDGES
# A strip can hold no flop over a long stretch of its height, as the easternmost strip did beside
# the packer in run rb1 (62 um), and the walk then crosses that stretch twice. The west neighbour's
# eastmost flops in the stretch are taken over one step at a time, and the strip gives back as many
# of its westmost flops, so that the lengths stay equal.
set ::scan_bridge_gap 15.0        ;# um, the largest stretch of a strip left without a flop
set bridged 0
for {set chain 1} {$chain < $::scan_chain_count} {incr chain} {
  set east [lindex $chains $chain]
  set west [lindex $chains $chain-1]
  set ys [lsort -real [lmap record $east {lindex $record 2}]]
  set taken [dict create]
  for {set index 1} {$index < [llength $ys]} {incr index} {
    set low [lindex $ys $index-1]
    set high [lindex $ys $index]
    set position $low
    while {$high - $position > $::scan_bridge_gap} {
      set best ""
      foreach record $west {
        set y [lindex $record 2]
        if {$y <= $position || $y > $position + $::scan_bridge_gap || $y >= $high} continue
        if {[dict exists $taken [lindex $record 0]]} continue
        if {$best eq "" || [lindex $record 1] > [lindex $best 1]} { set best $record }
      }
      if {$best eq ""} break
      dict set taken [lindex $best 0] $best
      set position [lindex $best 2]
    }
  }
  if {![dict size $taken]} continue
  set count [dict size $taken]
  set back [lrange [lsort -real -index 1 $east] 0 $count-1]
  set giving [dict create]
  foreach record $back { dict set giving [lindex $record 0] 1 }
  set kept_west {}
  foreach record $west {
    if {![dict exists $taken [lindex $record 0]]} { lappend kept_west $record }
  }
  set kept_east {}
  foreach record $east {
    if {![dict exists $giving [lindex $record 0]]} { lappend kept_east $record }
  }
  set west [concat $kept_west $back]
  set east [concat $kept_east [dict values $taken]]
  lset chains $chain-1 $west
  lset chains $chain $east
  incr bridged $count
}
utl::report "Scan stitch: $bridged flops moved to bridge gaps in their strips"

# PINS
proc scan_pin_location {name} {
  set block [ord::get_db_block]
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set micron [$block getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

# WALK
# A chain's region is cut into bands, and each band into clusters at empty x spans. The clusters
# form a minimum spanning tree rooted next to the pins, and the walk goes round the tree. A
# cluster with k subtrees is cut west to east into k + 1 parts, taken before, between and after
# them, so the walk goes down on the west side of a column and comes back up on the east side.
proc scan_box_distance {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {max(0.0, $ax0 - $bx1, $bx0 - $ax1) + max(0.0, $ay0 - $by1, $by0 - $ay1)}
}

proc scan_tour {node} {
  set parts [llength [dict get $::scan_children $node]]
  incr parts
  set members [dict get $::scan_clusters $node]
  set count [llength $members]
  set index 0
  foreach child [dict get $::scan_children $node] {
    lappend ::scan_parts [lrange $members [expr {$index * $count / $parts}] [expr {($index + 1) * $count / $parts - 1}]]
    incr index
    scan_tour $child
  }
  lappend ::scan_parts [lrange $members [expr {$index * $count / $parts}] end]
}

proc scan_walk {records pin_in pin_out} {
  set top [tcl::mathfunc::max {*}[lmap record $records {lindex $record 2}]]
  set bands [dict create]
  foreach record [lsort -real -index 1 $records] {
    dict lappend bands [expr {int(($top - [lindex $record 2]) / $::scan_band_height)}] $record
  }

  set ::scan_clusters [dict create]
  set boxes {}
  foreach band [lsort -integer [dict keys $bands]] {
    set cluster {}
    foreach record [dict get $bands $band] {
      if {[llength $cluster] && [lindex $record 1] - [lindex $cluster end 1] > $::scan_cluster_gap} {
        dict set ::scan_clusters [dict size $::scan_clusters] $cluster
        set cluster {}
      }
      lappend cluster $record
    }
    dict set ::scan_clusters [dict size $::scan_clusters] $cluster
  }
  dict for {node members} $::scan_clusters {
    set xs [lmap record $members {lindex $record 1}]
    set ys [lmap record $members {lindex $record 2}]
    lappend boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }

  # Spanning tree
  set centre_x [expr {([lindex $pin_in 0] + [lindex $pin_out 0]) / 2.0}]
  set centre_y [lindex $pin_in 1]
  set centre [list $centre_x $centre_y $centre_x $centre_y]
  set root 0
  for {set node 1} {$node < [llength $boxes]} {incr node} {
    if {[scan_box_distance [lindex $boxes $node] $centre] < [scan_box_distance [lindex $boxes $root] $centre]} { set root $node }
  }
  set ::scan_children [dict create]
  set open [dict create]
  for {set node 0} {$node < [llength $boxes]} {incr node} {
    dict set ::scan_children $node {}
    if {$node != $root} { dict set open $node [list [scan_box_distance [lindex $boxes $root] [lindex $boxes $node]] $root] }
  }
  while {[dict size $open]} {
    set best ""
    dict for {node entry} $open {
      if {$best eq "" || [lindex $entry 0] < [lindex [dict get $open $best] 0]} { set best $node }
    }
    set best_entry [dict get $open $best]
    dict unset open $best
    dict lappend ::scan_children [lindex $best_entry 1] $best
    dict for {node entry} $open {
      set distance [scan_box_distance [lindex $boxes $best] [lindex $boxes $node]]
      if {$distance < [lindex $entry 0]} { dict set open $node [list $distance $best] }
    }
  }
  dict for {node children} $::scan_children {
    set keyed [lmap child $children {list $child [expr {[lindex $boxes $child 0] + [lindex $boxes $child 2]}]}]
    dict set ::scan_children $node [lmap entry [lsort -real -index 1 $keyed] {lindex $entry 0}]
  }

  set ::scan_parts {}
  scan_tour $root

  # Order inside a part
  # The walk takes the nearest flop of its own clock group while one is within reach, and else
  # the nearest flop of any group.
  # The flop nearest the next part, or the scan_out pin after the last part, is kept for last.
  set order {}
  set position $pin_in
  set group ""
  set parts {}
  foreach part $::scan_parts {
    if {[llength $part]} { lappend parts $part }
  }
  for {set part_index 0} {$part_index < [llength $parts]} {incr part_index} {
    set part [lindex $parts $part_index]
    if {$part_index + 1 < [llength $parts]} {
      set next [lindex $parts $part_index+1]
      set exit [list [expr {[tcl::mathop::+ {*}[lmap record $next {lindex $record 1}]] / [llength $next]}] \
        [expr {[tcl::mathop::+ {*}[lmap record $next {lindex $record 2}]] / [llength $next]}]]
    } else {
      set exit $pin_out
    }
    set kept 0
    set kept_distance [scan_distance $exit [lrange [lindex $part 0] 1 2]]
    for {set member 1} {$member < [llength $part]} {incr member} {
      set distance [scan_distance $exit [lrange [lindex $part $member] 1 2]]
      if {$distance < $kept_distance} {
        set kept $member
        set kept_distance $distance
      }
    }
    set last_record [lindex $part $kept]
    set part [lreplace $part $kept $kept]
    while {[llength $part]} {
      set best -1
      set best_distance 0.0
      set same -1
      set same_distance 0.0
      set index 0
      foreach record $part {
        set distance [scan_distance $position [lrange $record 1 2]]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        if {[lindex $record 3] eq $group && ($same < 0 || $distance < $same_distance)} {
          set same $index
          set same_distance $distance
        }
        incr index
      }
      if {$same >= 0 && $same_distance <= $::scan_group_radius} { set best $same }
      set record [lindex $part $best]
      set part [lreplace $part $best $best]
      lappend order $record
      set position [lrange $record 1 2]
      set group [lindex $record 3]
    }
    lappend order $last_record
    set position [lrange $last_record 1 2]
    set group [lindex $last_record 3]
  }
  return $order
}

# LONG HOPS
# A flop at either end of a hop longer than the target is moved to the place in its own chain
# where it adds the least length, if both of its new hops and the hop that closes its old place
# are within the target, or at least 2 um shorter than the hop. The target leaves room for
# legalization.
proc scan_repair {order} {
  set repaired 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    set hop [scan_distance [lrange [lindex $order $index-1] 1 2] [lrange [lindex $order $index] 1 2]]
    if {$hop <= $::scan_hop_target} continue
    set target [expr {max($::scan_hop_target, $hop - 2.0)}]
    foreach moving [list $index [expr {$index - 1}]] {
      if {$moving == 0 || $moving == [llength $order] - 1} continue
      set before [lrange [lindex $order $moving-1] 1 2]
      set after [lrange [lindex $order $moving+1] 1 2]
      if {[scan_distance $before $after] > $target} continue
      set record [lindex $order $moving]
      set rest [lreplace $order $moving $moving]
      set here [lrange $record 1 2]
      set best -1
      set best_cost 0.0
      for {set slot 1} {$slot < [llength $rest]} {incr slot} {
        set left [lrange [lindex $rest $slot-1] 1 2]
        set right [lrange [lindex $rest $slot] 1 2]
        set into [scan_distance $left $here]
        set out [scan_distance $here $right]
        if {$into > $target || $out > $target} continue
        set cost [expr {$into + $out - [scan_distance $left $right]}]
        if {$best < 0 || $cost < $best_cost} {
          set best $slot
          set best_cost $cost
        }
      }
      if {$best < 0} continue
      set order [linsert $rest $best $record]
      incr repaired
      break
    }
    if {[scan_distance [lrange [lindex $order $index-1] 1 2] [lrange [lindex $order $index] 1 2]] <= $target} continue

    # Reversal
    # Where no single flop can move, the stretch from the far end of the hop to a later flop, or
    # from an earlier flop to the near end, is reversed, if both new hops are within the target.
    set before [lrange [lindex $order $index-1] 1 2]
    set first [lrange [lindex $order $index] 1 2]
    set best -1
    set best_cost 0.0
    for {set last $index} {$last < [llength $order] - 1} {incr last} {
      set into [scan_distance $before [lrange [lindex $order $last] 1 2]]
      set out [scan_distance $first [lrange [lindex $order $last+1] 1 2]]
      if {$into > $target || $out > $target} continue
      if {$best < 0 || $into + $out < $best_cost} {
        set best $last
        set best_cost [expr {$into + $out}]
      }
    }
    if {$best >= 0} {
      set order [concat [lrange $order 0 $index-1] [lreverse [lrange $order $index $best]] [lrange $order $best+1 end]]
      incr repaired
      continue
    }
    set after [lrange [lindex $order $index] 1 2]
    set last [lrange [lindex $order $index-1] 1 2]
    for {set start 1} {$start < $index} {incr start} {
      set into [scan_distance [lrange [lindex $order $start-1] 1 2] $last]
      set out [scan_distance [lrange [lindex $order $start] 1 2] $after]
      if {$into > $target || $out > $target} continue
      if {$best < 0 || $into + $out < $best_cost} {
        set best $start
        set best_cost [expr {$into + $out}]
      }
    }
    if {$best >= 0} {
      set order [concat [lrange $order 0 $best-1] [lreverse [lrange $order $best $index-1]] [lrange $order $index end]]
      incr repaired
    }
  }
  return [list $order $repaired]
}

# END REACH
# Where the end of a chain is beyond reach of its pin, the end flops are drawn towards the pin one
# after another until every hop is within reach. The placement leaves no flops near the north edge
# above some strips, and the hop limit counts the pins. The flop to draw is chosen among the next
# flops of the chain for the least growth of its own D and QN nets, because a drawn flop on a
# critical path lost up to 50 ps.
proc scan_net_growth {inst x y} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set growth 0.0
  foreach pin {D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] eq [$inst getName]} continue
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    }
    if {![llength $xs]} continue
    set box [$inst getBBox]
    set old_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set old_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top [tcl::mathfunc::max {*}$ys]
    set before [expr {max($right, $old_x) - min($left, $old_x) + max($top, $old_y) - min($bottom, $old_y)}]
    set after [expr {max($right, $x) - min($left, $x) + max($top, $y) - min($bottom, $y)}]
    set growth [expr {$growth + $after - $before}]
  }
  return $growth
}

proc scan_reach {order pin} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set previous $pin
  set moves {}
  for {set index 0} {$index < [llength $order] - 1} {incr index} {
    if {[scan_distance $previous [lrange [lindex $order $index] 1 2]] <= $::scan_pin_reach} break

    # Choice of the flop
    # A later flop may take this place if the hop that closes its own place stays within the target.
    set chosen ""
    set last [expr {min($index + 40, [llength $order] - 2)}]
    for {set candidate $index} {$candidate <= $last} {incr candidate} {
      if {$candidate > $index && [scan_distance [lrange [lindex $order $candidate-1] 1 2] [lrange [lindex $order $candidate+1] 1 2]] > $::scan_hop_target} continue
      set record [lindex $order $candidate]
      set distance [scan_distance $previous [lrange $record 1 2]]
      set fraction [expr {min(1.0, $::scan_pin_reach / $distance)}]
      set x [expr {[lindex $previous 0] + ([lindex $record 1] - [lindex $previous 0]) * $fraction}]
      set y [expr {[lindex $previous 1] + ([lindex $record 2] - [lindex $previous 1]) * $fraction}]
      set growth [scan_net_growth [$block findInst [lindex $record 0]] $x $y]
      if {$chosen eq "" || $growth < [lindex $chosen 1]} { set chosen [list $candidate $growth $x $y $distance] }
    }
    lassign $chosen candidate growth x y distance
    set record [lindex $order $candidate]
    set order [linsert [lreplace $order $candidate $candidate] $index $record]
    if {$distance <= $::scan_pin_reach} break

    set inst [$block findInst [lindex $record 0]]
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $micron - [$master getWidth] / 2.0)}] [expr {round($y * $micron - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    lappend moves [format "%s %.1f um, nets %.1f um longer" [lindex $record 0] [expr {$distance - $::scan_pin_reach}] $growth]
    lset order $index 1 $x
    lset order $index 2 $y
    set previous [list $x $y]
  }
  return [list $order $moves]
}

# NETLIST
proc scan_place {inst x y} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $micron - [$master getWidth] / 2.0)}] [expr {round($y * $micron - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set all_moves {}
set total_lockups 0
set total_repaired 0
set worst_hop 0.0
for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
  set pin_in [scan_pin_location scan_in\[$chain\]]
  set pin_out [scan_pin_location scan_out\[$chain\]]
  set order [scan_walk [lindex $chains $chain] $pin_in $pin_out]
  lassign [scan_repair $order] order repaired
  incr total_repaired $repaired
  lassign [scan_reach $order $pin_in] order moves
  lassign [scan_reach [lreverse $order] $pin_out] order more_moves
  set order [lreverse $order]
  set all_moves [concat $all_moves $moves $more_moves]

  # Connections and lockup latches
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set previous ""
  set lockups 0
  set chain_worst 0.0
  set position $pin_in
  foreach record $order {
    lassign $record name x y group
    set inst [$block findInst $name]
    if {$previous ne "" && [lindex $previous 3] ne $group} {
      set launch [$block findInst [lindex $previous 0]]
      regexp {_ASAP7_75t_(\w+)$} [[$launch getMaster] getName] -> vt
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_$vt] scan_lockup_${chain}_$lockups]
      set latch_net [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      if {[string match clock_tap_* [lindex $previous 3]]} {
        odb::dbStringProperty_create $latch clock_group [lindex $previous 3]
      }
      [$latch findITerm Q] connect $latch_net
      scan_place $latch [expr {([lindex $previous 1] + $x) / 2}] [expr {([lindex $previous 2] + $y) / 2}]
      set net $latch_net
      incr lockups
    }
    set hop [scan_distance $position [list $x $y]]
    set chain_worst [expr {max($chain_worst, $hop)}]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    set previous $record
    set position [list $x $y]
  }
  set chain_worst [expr {max($chain_worst, [scan_distance $position $pin_out])}]

  # Scan output
  # The RTL ties scan_out low. The tie cell goes, and a buffer next to the last flop drives the
  # port, so the last flop's functional net sees no port load.
  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach pin [$tie getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $tie }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  scan_place $buffer [lindex $position 0] [expr {[lindex $position 1] + 1.0}]

  set first [lindex $order 0 0]
  set last [lindex $order end 0]
  utl::report [format "Scan chain %2d: %d flops, %d lockup latches, worst hop %.1f um, %s to %s" \
    $chain [llength $order] $lockups $chain_worst $first $last]
  incr total_lockups $lockups
  set worst_hop [expr {max($worst_hop, $chain_worst)}]
}
foreach move $all_moves { utl::report "Scan end drawn towards its pin: $move" }
utl::report [format "Scan stitch: %d flops in %d chains, %d lockup latches, %d flops reordered for long hops, %d end flops drawn in, worst hop %.1f um" \
  $flop_count $::scan_chain_count $total_lockups $total_repaired [llength $all_moves] $worst_hop]
