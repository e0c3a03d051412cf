# ECO ON THE ROUTED BLOCK: MOVED AND NEW CELLS, ROUTED AGAIN
# Two kinds of net fail sign-off's slew limits on the routed block for the same reason: a wire too
# long and resistive for one driver, which no flavour swap mends (design review DR35 and DR36).
#   1. Clock leaves across a RAM. The clock-tree builder clusters a leaf's sinks by distance and does
#      not see the RAMs, so a few leaf buffers stand on one side of a RAM and their flops on the
#      other. On run eco3 sign-off read 76.2 ps of clock slew at TT against 60 ps on 16 clock pins
#      of three such leaves. The leaf buffer, and the tree builder's dummy loads on its net, move to
#      the mean location of the net's registers.
#   2. Data nets near the 320 ps limit. net20112 (88 loads over 44 um) read 322.2 ps at FF on eco3
#      and 320.009 ps on eco4 after its driver went to SLVT. The farther half of such a net's loads,
#      counted from the driver, takes a buffer of the driver's kind at its mean location.
# This session reads the detail-routed database of the base run at the typical corner, extracts it,
# and judges both against the aims below. Every cell that is neither moved nor new stays locked
# where it is; only the nets of moved and new cells lose their wires, and the global and detailed
# routers route them again.
# STATUS: a trial, outside the flow (make eco-route writes a variant that nothing reads). Its
# choices and placement work; the detailed router, started on the routed block in this new session,
# does not route only the changed nets. With every net's guides kept it read 1,807,636 violations
# 30% into its first pass at 41.6 GB, and with guides on the 11 changed nets alone 1,807,653 at
# 41.3 GB; both runs were stopped before the machine's 48 GB ran out (runs/eco-fifth-pass.rst).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
define_corners typical
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] { read_liberty -corner typical $lib }
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# NET NAMES
# The clock hooks name some nets after the instance that drives them (clock_root, the region taps,
# the delay and enable cells: 519 on the global route of rebuild rb3). A Verilog netlist may not
# use one name for a wire and an instance, and Yosys refused sign-off's netlist of that database
# for it; in a SPEF file the timer takes such a net's nodes for the instance's pins and drops its
# parasitics. Each such net takes the suffix _net before anything is extracted; names, not
# connections, change.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new "${name}_net"
  set k 0
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} { set new "${name}_net[incr k]" }
  if {![$net rename $new]} { utl::error FLW 935 "ECO clock: net $name could not be renamed" }
  incr renamed
}
utl::report "ECO clock: $renamed nets renamed that shared a name with an instance"

set ::clock_tree_built 1
read_sdc $::env(ECO_INPUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
set eco_dir [file dirname $::env(ECO_OUTPUT_ODB)]

# Sign-off's limit is 60 ps at TT. Sign-off extracts the layout itself, and its figure for the
# worst pin lay 1 to 2 ps above this session's on earlier runs, so the aim leaves 10 ps.
set slew_aim 50.0
# A leaf buffer that stands closer than this to its registers' mean location stays: its slew has
# another cause, and the stage reports it.
set min_move 5.0
# Data nets: this session read 312.9 ps at TT on net20112's worst load (its driver then in LVT),
# where sign-off read 322.2 ps at FF; nets with a load over 280 ps at TT are split.
set split_aim 280.0

proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::eco_dir/$name.spef
  read_spef $::eco_dir/$name.spef
}

proc is_register {inst} { return [regexp {^(SDFH|DFF|DLL)} [[$inst getMaster] getName]] }

# Register clock pins over the aim. (A limit set with set_max_transition -clock_path does not show
# in report_check_types here, so each register's clock pin is read.)
proc slow_clock_pins {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {![is_register $inst]} continue
    set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/CLK"]
    if {$pin eq ""} { utl::error FLW 930 "ECO clock: the timer has no pin [$inst getName]/CLK" }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { utl::error FLW 936 "ECO clock: no slew at [$inst getName]/CLK" }
    if {$slew > $::slew_aim} { lappend pins [list $inst $slew] }
  }
  return $pins
}

extract eco_route_before
set over [slow_clock_pins]
utl::report "ECO clock: [llength $over] register clock pins over $slew_aim ps at TT"

# Leaf buffers to move, each with its net's dummy loads, to its registers' mean location.
set moves {}
foreach item $over {
  lassign $item inst slew
  set net [[$inst findITerm CLK] getNet]
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    utl::warn FLW 931 "ECO clock: [$inst getName] ($slew ps) is not driven by a clock buffer"
    continue
  }
  if {[dict exists $moves [$driver getName]]} continue
  set sum_x 0; set sum_y 0; set count 0; set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[is_register $load]} {
      lassign [$load getLocation] x y
      set sum_x [expr {$sum_x + $x}]; set sum_y [expr {$sum_y + $y}]; incr count
      continue
    }
    # A dummy load drives nothing.
    set drives 0
    foreach out [$load getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { set drives 1 } }
    if {!$drives} { lappend dummies $load }
  }
  set target_x [expr {$sum_x / $count}]
  set target_y [expr {$sum_y / $count}]
  lassign [$driver getLocation] x y
  set distance [expr {(abs($target_x - $x) + abs($target_y - $y)) / double($dbu)}]
  if {$distance < $min_move} {
    utl::warn FLW 932 "ECO clock: [$driver getName] stands [format %.1f $distance] um from its registers; left in place"
    continue
  }
  utl::report [format "ECO clock: %s (%s, %d registers, worst %.1f ps) moves %.1f um to (%.2f, %.2f), with %d dummy loads" \
    [$driver getName] [[$driver getMaster] getName] $count $slew $distance \
    [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}] [llength $dummies]]
  dict set moves [$driver getName] [list $driver $dummies $target_x $target_y]
}


# Data nets with a load pin over the split aim, from the timer's slew check with the aim as the
# design's limit for this query.
proc slow_data_nets {} {
  set_max_transition $::split_aim [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set_max_transition 320 [current_design]
  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name slew]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    if {![dict exists $nets [$net getName]] || [lindex [dict get $nets [$net getName]] 1] < $slew} {
      dict set nets [$net getName] [list $net $slew]
    }
  }
  return $nets
}
set splits {}
dict for {name item} [slow_data_nets] {
  lassign $item net slew
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver eq ""} { utl::warn FLW 937 "ECO slew: net $name ($slew ps) has no cell driver"; continue }
  lassign [[$driver getInst] getLocation] dx dy
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
  }
  set loads [lsort -real -index 0 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  if {[llength $far] < 2} { utl::warn FLW 938 "ECO slew: net $name ($slew ps) has too few loads to split"; continue }
  set sum_x 0; set sum_y 0
  foreach load $far { set sum_x [expr {$sum_x + [lindex $load 2]}]; set sum_y [expr {$sum_y + [lindex $load 3]}] }
  set master [[$driver getInst] getMaster]
  set buffer [expr {[string match BUF* [$master getName]] ? [$master getName] : "BUFx8_ASAP7_75t_L"}]
  utl::report [format "ECO slew: net %s (%s, %d loads, worst %.1f ps at TT): %d far loads take a %s" \
    $name [$master getName] [llength $loads] $slew [llength $far] $buffer]
  dict set splits $name [list $net $buffer [lmap load $far {lindex $load 1}] \
    [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
}

if {[dict size $moves] == 0 && [dict size $splits] == 0} {
  utl::report "ECO: no leaf to move and no net to split"
  orfs_write_db $::env(ECO_OUTPUT_ODB)
  exit
}

# MOVES
# The global router records the moves in its own data from here on.
global_route -start_incremental
remove_fillers
set moved {}
dict for {name move} $moves {
  lassign $move driver dummies target_x target_y
  foreach inst [concat [list $driver] $dummies] {
    $inst setLocation $target_x $target_y
    $inst setPlacementStatus PLACED
    lappend moved $inst
  }
}
set split_count 0
dict for {name split} $splits {
  lassign $split net buffer far x y
  incr split_count
  set pins [lmap iterm $far {get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"}]
  insert_buffer -buffer_cell [get_lib_cells */$buffer] -net [get_nets [string map {\\ {}} $name]] -load_pins $pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_slew_buffer_$split_count -net_name eco_slew_net_$split_count
  # The new buffer drives the far loads now.
  set inst ""
  foreach iterm [[[lindex $far 0] getNet] getITerms] { if {[$iterm isOutputSignal]} { set inst [$iterm getInst] } }
  if {$inst eq "" || [[[lindex $far 0] getNet] getName] eq $name} {
    utl::error FLW 939 "ECO slew: no buffer was inserted on net $name"
  }
  utl::report "ECO slew: net $name: [$inst getName] ([[$inst getMaster] getName]) drives [[[lindex $far 0] getNet] getName]"
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend moved $inst
}
# Every other cell is locked while the legalizer places the moved and new ones, and placed again after.
set status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $moved $inst] >= 0} continue
  set s [$inst getPlacementStatus]
  if {$s eq "PLACED"} { dict set status [$inst getName] $inst; $inst setPlacementStatus LOCKED }
}
detailed_placement
dict for {name inst} $status { $inst setPlacementStatus PLACED }
foreach inst $moved {
  lassign [$inst getLocation] x y
  utl::report [format "ECO clock: %s placed at (%.2f, %.2f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
filler_placement $::env(FILL_CELLS)

# ROUTING
# The wires of every net on a moved or new cell go; the routers route those nets again.
set rerouted {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
    dict set rerouted [$net getName] 1
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
utl::report "ECO: [dict size $rerouted] nets to route again: [dict keys $rerouted]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_route.rpt
# The detailed router routes every net that has guides, from its guides, over the wires already
# there: with every net's guides kept it read 1.8 million violations 30% into its first pass and
# 41.6 GB, and was stopped. Only the nets to route again keep their guides; every other net's
# wires stay as they are.
set cleared 0
foreach net [$block getNets] {
  if {[dict exists $rerouted [$net getName]]} {
    if {[llength [$net getGuides]] == 0} { utl::error FLW 940 "ECO: net [$net getName] has no route guides" }
    continue
  }
  if {[llength [$net getGuides]] > 0} { $net clearGuides; incr cleared }
}
utl::report "ECO: route guides cleared on $cleared nets that keep their wires"
# The tiles of the route stage.
source [file join [file dirname [info script]] route_pre.tcl]
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -droute_end_iter 30 -verbose 1
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted > 0} { utl::error FLW 933 "ECO: $unrouted nets have no wires after routing" }
set violations 0
if {[file exists $::env(REPORTS_DIR)/5_eco_route_drc.rpt]} {
  set in [open $::env(REPORTS_DIR)/5_eco_route_drc.rpt]
  foreach line [split [read $in] "\n"] { if {[string match "violation type*" $line]} { incr violations } }
  close $in
}
utl::report "ECO: $violations routing violations after the detailed router"
if {$violations > 0} { utl::error FLW 934 "ECO: the detailed router left $violations violations" }

extract eco_route_after
set over [slow_clock_pins]
utl::report "ECO clock: [llength $over] register clock pins over $slew_aim ps at TT after the moves"
foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
  utl::report "ECO clock: [[lindex $item 0] getName]/CLK [lindex $item 1] ps"
}
foreach item [dict values [slow_data_nets]] {
  utl::report "ECO slew: net [[lindex $item 0] getName] [lindex $item 1] ps at TT after the splits"
}
orfs_write_db $::env(ECO_OUTPUT_ODB)
