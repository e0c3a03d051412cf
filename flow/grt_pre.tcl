# BEFORE GLOBAL ROUTING: CLOCK LEAVES AND WIDE DATA NETS
# Two kinds of net failed sign-off's slew limits on the routed block of route4 for a cause that is
# set before routing and that no later flavour swap mends (design review DR35 and DR36):
#   1. Clock leaves across a RAM. The tree builder clusters a leaf's sinks by distance and does not
#      see the RAMs, so a few leaf buffers stood on one side of a RAM and their registers on the
#      other, 39 to 48 um from the registers' mean; sign-off read up to 76.2 ps of clock slew at TT
#      against 60 ps on their pins. Each leaf buffer that stands further than leaf_move from its
#      registers' mean moves there, with the tree builder's dummy loads on its net. A leaf whose
#      registers spread over more than leaf_span (half the perimeter of their box) is cut in two
#      along its longer side: a copy of its buffer, on the same input net, drives the far half.
#   2. Wide data nets. net20112 (89 loads) read 322.2 ps at FF against the kit's 320 ps, and
#      net18384 (69 loads) 296.1 ps at TT, though global-route repair had passed both under its
#      240 ps aim. A data net with more than split_fanout loads gives the farther half of them,
#      counted from its driver, to a new buffer of the driver's kind at their mean location. On
#      the clock-tree database of this flow 84 nets have more than 64 loads and 284 more than 48;
#      the limit of 64 takes both nets above with the fewest new buffers.
#   3. Wide data nets of fewer loads. After detailed routing net19310 (40 loads over a placed box of
#      63.7 um half perimeter) read 334.4 ps at TT and net19988 (36 loads, 59.2 um) 281.6 ps, while
#      placement estimates gave 143 ps and 161 ps and global-route repair had passed both. Neither
#      estimate ranks them apart, so every data net of split_wide_fanout loads or more spread over
#      split_wide_span is split the same way: 71 nets on rb5's clock-tree database.
# Every other cell stays locked while the legalizer places the moved and new ones. The stage then
# routes globally and repairs as before.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set leaf_move 20.0
set leaf_span 60.0
set split_fanout 64
set split_wide_fanout 32
set split_wide_span 55.0

proc is_register {inst} { return [regexp {^(SDFH|DFF|DLL)} [[$inst getMaster] getName]] }

# CLOCK LEAVES
set moved {}
set leaves 0
set split_leaves 0
set distances {}
set spans {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  if {[$net getSigType] ne "CLOCK"} continue
  set sum_x 0.0; set sum_y 0.0; set count 0; set dummies {}; set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[is_register $load]} {
      lassign [$load getLocation] x y
      set sum_x [expr {$sum_x + $x}]; set sum_y [expr {$sum_y + $y}]; incr count
      continue
    }
    # A dummy load drives nothing; any other load makes this net part of the tree above the leaves.
    set drives 0
    foreach out [$load getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { set drives 1 } }
    if {$drives} { set leaf 0; break }
    lappend dummies $load
  }
  if {!$leaf || $count == 0} continue
  incr leaves
  # Spread: the registers' box, and a cut along its longer side at the median.
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend registers [list $iterm $x $y]
    }
  }
  set xs [lsort -integer [lmap r $registers {lindex $r 1}]]
  set ys [lsort -integer [lmap r $registers {lindex $r 2}]]
  set width [expr {([lindex $xs end] - [lindex $xs 0]) / $dbu}]
  set height [expr {([lindex $ys end] - [lindex $ys 0]) / $dbu}]
  lappend spans [expr {$width + $height}]
  if {$width + $height > $leaf_span && [llength $registers] >= 2} {
    set index [expr {$width >= $height ? 1 : 2}]
    set registers [lsort -integer -index $index $registers]
    set half [expr {[llength $registers] / 2}]
    set far [lrange $registers $half end]
    set input [[$inst findITerm A] getNet]
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split"]
    set copy_net [odb::dbNet_create $block "[$inst getName]_split_net"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy getFirstOutput] connect $copy_net
    set far_x 0.0; set far_y 0.0
    foreach r $far {
      set iterm [lindex $r 0]
      $iterm disconnect
      $iterm connect $copy_net
      set far_x [expr {$far_x + [lindex $r 1]}]; set far_y [expr {$far_y + [lindex $r 2]}]
    }
    set far_x [expr {round($far_x / [llength $far])}]
    set far_y [expr {round($far_y / [llength $far])}]
    $copy setLocation $far_x $far_y
    $copy setPlacementStatus PLACED
    lappend moved $copy
    utl::report [format "Clock leaf: %s (%s, %d registers over %.1f x %.1f um) is cut in two; %s drives %d at (%.2f, %.2f)" \
      [$inst getName] [[$inst getMaster] getName] [llength $registers] $width $height [$copy getName] [llength $far] \
      [expr {$far_x / $dbu}] [expr {$far_y / $dbu}]]
    incr split_leaves
    # The near half is what the original buffer keeps.
    set sum_x 0.0; set sum_y 0.0; set count 0
    foreach r [lrange $registers 0 [expr {$half - 1}]] {
      set sum_x [expr {$sum_x + [lindex $r 1]}]; set sum_y [expr {$sum_y + [lindex $r 2]}]; incr count
    }
  }
  set target_x [expr {round($sum_x / $count)}]
  set target_y [expr {round($sum_y / $count)}]
  lassign [$inst getLocation] x y
  set distance [expr {(abs($target_x - $x) + abs($target_y - $y)) / $dbu}]
  lappend distances $distance
  if {$distance <= $leaf_move} continue
  utl::report [format "Clock leaf: %s (%s, %d registers) moves %.1f um to (%.2f, %.2f), with %d dummy loads" \
    [$inst getName] [[$inst getMaster] getName] $count $distance [expr {$target_x / $dbu}] [expr {$target_y / $dbu}] \
    [llength $dummies]]
  foreach cell [concat [list $inst] $dummies] {
    $cell setLocation $target_x $target_y
    $cell setPlacementStatus PLACED
    lappend moved $cell
  }
}
if {$leaves == 0} { utl::error FLW 951 "Clock leaf: no leaf buffer found on the clock tree" }
set histogram {}
foreach limit {5 10 20 30 40} {
  set n 0
  foreach d $distances { if {$d > $limit} { incr n } }
  lappend histogram "$n over $limit um"
}
utl::report "Clock leaf: $leaves leaf buffers, distance to their registers' mean: [join $histogram {, }]"
set histogram {}
foreach limit {20 40 60 80 100} {
  set n 0
  foreach d $spans { if {$d > $limit} { incr n } }
  lappend histogram "$n over $limit um"
}
utl::report "Clock leaf: spread of the leaves' registers (half perimeter): [join $histogram {, }]; $split_leaves cut in two"

# WIDE DATA NETS
# Scan-enable nets come from their own tree (flow/scan_enable.tcl) and keep it; a net on a clock
# pin is the tree's.
set splits {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  set fanout [expr {[llength $iterms] - 1}]
  if {$fanout < $split_wide_fanout} continue
  set driver ""
  set enable 0
  set xs {}
  set ys {}
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} { set driver $iterm }
    if {[[$iterm getMTerm] getName] in {SE CLK}} { set enable 1 }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {$enable || $driver eq ""} continue
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  if {$fanout <= $split_fanout && $span < $split_wide_span} continue
  lappend splits [list $net $driver]
}
# The resizer inserts into a timed netlist with placement parasitics.
estimate_parasitics -placement
set split_count 0
foreach item $splits {
  lassign $item net driver
  set name [$net getName]
  lassign [[$driver getInst] getLocation] dx dy
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
  }
  set loads [lsort -real -index 0 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  set sum_x 0.0; set sum_y 0.0
  foreach load $far { set sum_x [expr {$sum_x + [lindex $load 2]}]; set sum_y [expr {$sum_y + [lindex $load 3]}] }
  set x [expr {$sum_x / [llength $far]}]
  set y [expr {$sum_y / [llength $far]}]
  set master [[$driver getInst] getMaster]
  set buffer [expr {[string match BUF* [$master getName]] ? [$master getName] : "BUFx8_ASAP7_75t_L"}]
  incr split_count
  set pins [lmap load $far {get_pins "[string map {\\ {}} [[[lindex $load 1] getInst] getName]]/[[[lindex $load 1] getMTerm] getName]"}]
  insert_buffer -buffer_cell [lindex [get_lib_cells */$buffer] 0] -net [get_nets [string map {\\ {}} $name]] -load_pins $pins \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name wide_net_buffer_$split_count -net_name wide_net_$split_count
  # The new buffer is the driver of the far loads' net now.
  set far_net [[lindex [lindex $far 0] 1] getNet]
  set inst ""
  foreach iterm [$far_net getITerms] { if {[$iterm isOutputSignal]} { set inst [$iterm getInst] } }
  if {$inst eq "" || [$far_net getName] eq $name} { utl::error FLW 952 "Wide net: no buffer was inserted on net $name" }
  utl::report [format "Wide net: %s (%s, %d loads): %s (%s) drives the %d farthest at (%.2f, %.2f)" \
    $name [$master getName] [llength $loads] [$inst getName] $buffer [llength $far] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend moved $inst
}
utl::report "Wide net: $split_count data nets split, of over $split_fanout loads or of $split_wide_fanout loads over $split_wide_span um"

# LEGALIZATION
if {[llength $moved]} {
  global_connect
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $moved $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend locked $inst; $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach inst $moved {
    lassign [$inst getLocation] x y
    utl::report [format "Placed %s at (%.2f, %.2f)" [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  check_placement -verbose
}
