# ECO ON THE ROUTED BLOCK: DATA NETS SPLIT AND ROUTED AGAIN
# A data net whose routed wire is too long and resistive for one driver fails sign-off's 320 ps slew
# limit at its far loads, and no flavour swap mends it: on rebuild rb5 (route6, eco8) net19310 read
# 333.5 ps at SS, 335.9 ps at TT and 347.5 ps at FF on nine to twelve of its 40 loads, while its
# BUFx10 driver's own output slew was 27.6 ps at SS (28.6 fF of wire, 13.4 fF of pins). Such a net's
# loads are parted into two groups by place, and the group away from the driver takes a buffer of
# the driver's kind at its mean location; each wire then spans about half the box.
# Two sessions, since extraction rewrites the wires that it reads in a form that does not keep
# their geometry (OpenROAD issue 11471), so no wire is routed in a session that extracted:
#   select  extracts the routed block at the typical corner and writes the plan (ECO_ROUTE_PLAN);
#   apply   reads the routed database afresh, inserts and places the buffers with every other cell
#           locked, gives the changed nets guides and routes the whole block again from the
#           guides (at ROUTE_CORES threads, as the route stage). Fillers follow the route.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
define_corners typical
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] { read_liberty -corner typical $lib }
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# NET NAMES
# The clock hooks name some nets after the instance that drives them. In a SPEF file the timer takes
# such a net's nodes for the instance's pins and drops its parasitics, so each such net takes the
# suffix _net first, as in flow/eco.tcl and flow/eco_apply.tcl; names, not connections, change.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new "${name}_net"
  set k 0
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} { set new "${name}_net[incr k]" }
  if {![$net rename $new]} { utl::error FLW 935 "ECO route: net $name could not be renamed" }
  incr renamed
}
utl::report "ECO route: $renamed nets renamed that shared a name with an instance"

set ::clock_tree_built 1
read_sdc $::env(ECO_INPUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set eco_dir [file dirname $::env(ECO_OUTPUT_ODB)]
set step $::env(ECO_ROUTE_STEP)

# Sign-off read 333.5 ps (SS), 335.9 ps (TT) and 347.5 ps (FF) on net19310 of rb5, and up to 12 ps
# more at FF than at TT on earlier nets; a net with a load over 280 ps at TT is split.
set split_aim 280.0

proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::eco_dir/$name.spef
  read_spef $::eco_dir/$name.spef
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
    if {$pin eq ""} { utl::error FLW 945 "ECO route: the slew report names $pin_name, which the timer does not find" }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL"} { utl::error FLW 946 "ECO route: $pin_name has no net" }
    if {[$net getSigType] eq "CLOCK"} {
      utl::warn FLW 947 "ECO route: clock net [$net getName] has a load at $slew ps; this stage splits data nets only"
      continue
    }
    if {![dict exists $nets [$net getName]] || [lindex [dict get $nets [$net getName]] 1] < $slew} {
      dict set nets [$net getName] [list $net $slew]
    }
  }
  return $nets
}

# Two groups of loads by place (k-means, k = 2): the first seed is the load nearest the driver,
# the second the load farthest from that one. The group of the second seed takes the new buffer.
proc part_loads {loads driver_x driver_y} {
  set near ""; set near_d 1e30
  foreach load $loads {
    lassign $load iterm x y
    set d [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$d < $near_d} { set near_d $d; set near $load }
  }
  lassign $near - ax ay
  set far_d -1
  foreach load $loads {
    lassign $load iterm x y
    set d [expr {abs($x - $ax) + abs($y - $ay)}]
    if {$d > $far_d} { set far_d $d; set bx $x; set by $y }
  }
  for {set i 0} {$i < 20} {incr i} {
    set group_a {}; set group_b {}
    foreach load $loads {
      lassign $load iterm x y
      if {abs($x - $ax) + abs($y - $ay) <= abs($x - $bx) + abs($y - $by)} { lappend group_a $load } else { lappend group_b $load }
    }
    if {[llength $group_b] == 0} break
    set ax [expr {[tcl::mathop::+ 0 {*}[lmap l $group_a {lindex $l 1}]] / double([llength $group_a])}]
    set ay [expr {[tcl::mathop::+ 0 {*}[lmap l $group_a {lindex $l 2}]] / double([llength $group_a])}]
    set bx [expr {[tcl::mathop::+ 0 {*}[lmap l $group_b {lindex $l 1}]] / double([llength $group_b])}]
    set by [expr {[tcl::mathop::+ 0 {*}[lmap l $group_b {lindex $l 2}]] / double([llength $group_b])}]
  }
  return [list $group_b $bx $by]
}

if {$step eq "select"} {
  extract eco_route_before
  set splits {}
  dict for {name item} [slow_data_nets] {
    lassign $item net slew
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { utl::error FLW 937 "ECO route: net $name ($slew ps) has no cell driver" }
    lassign [[$driver getInst] getLocation] dx dy
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] < 4} { utl::error FLW 938 "ECO route: net $name ($slew ps) has [llength $loads] loads, too few to split" }
    lassign [part_loads $loads $dx $dy] far x y
    if {[llength $far] < 2 || [llength $far] > [llength $loads] - 2} {
      utl::error FLW 948 "ECO route: net $name parts into [llength $far] and [expr {[llength $loads] - [llength $far]}] loads"
    }
    set master [[$driver getInst] getMaster]
    set buffer [expr {[string match BUF* [$master getName]] ? [$master getName] : "BUFx8_ASAP7_75t_L"}]
    utl::report [format "ECO route: net %s (%s, %d loads, worst %.1f ps at TT): %d loads around (%.2f, %.2f) take a %s" \
      $name [$master getName] [llength $loads] $slew [llength $far] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $buffer]
    dict set splits $name [list $buffer [lmap load $far {list [[[lindex $load 0] getInst] getName] [[[lindex $load 0] getMTerm] getName]}] \
      [expr {round($x)}] [expr {round($y)}]]
  }
  set out [open $::env(ECO_ROUTE_PLAN) w]
  puts $out "# data nets split by flow/eco_route.tcl (step select) on [file tail $::env(ECO_INPUT_ODB)]: net, buffer, loads, x, y (dbu)"
  dict for {name split} $splits { puts $out [list split $name {*}$split] }
  close $out
  utl::report "ECO route: plan of [dict size $splits] splits written"
  exit
}

if {$step ne "apply"} { utl::error FLW 949 "ECO route: no step $step" }

# The plan, read back with this session's objects.
set splits {}
set in [open $::env(ECO_ROUTE_PLAN)]
while {[gets $in line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[lindex $line 0] ne "split" || [llength $line] != 6} { utl::error FLW 944 "ECO route: unread plan line: $line" }
  lassign $line - name buffer loads x y
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 942 "ECO route: no net $name in the plan's database" }
  set far {}
  foreach load $loads {
    set inst [$block findInst [lindex $load 0]]
    if {$inst eq "NULL"} { utl::error FLW 943 "ECO route: no instance [lindex $load 0] in the plan's database" }
    set iterm [$inst findITerm [lindex $load 1]]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} { utl::error FLW 950 "ECO route: [lindex $load 0]/[lindex $load 1] is not on $name" }
    lappend far $iterm
  }
  dict set splits $name [list $net $buffer $far $x $y]
}
close $in
utl::report "ECO route: plan of [dict size $splits] splits read"

if {[dict size $splits] == 0} {
  utl::report "ECO route: no net to split; the routed database is taken as it is"
  orfs_write_db $::env(ECO_OUTPUT_ODB)
  exit
}

# SPLITS
# The global router records the changes in its own data from here on.
global_route -start_incremental
remove_fillers
set new_cells {}
set split_count 0
dict for {name split} $splits {
  lassign $split net buffer far x y
  incr split_count
  set pins [lmap iterm $far {get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"}]
  insert_buffer -buffer_cell [lindex [get_lib_cells */$buffer] 0] -net [get_nets [string map {\\ {}} $name]] -load_pins $pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_slew_buffer_$split_count -net_name eco_slew_net_$split_count
  # The resizer makes the given names unique with a suffix of its own, so the buffer is found as
  # the driver of the far loads' new net.
  set new_net [[lindex $far 0] getNet]
  set inst ""
  if {$new_net ne "NULL" && [$new_net getName] ne $name} {
    foreach iterm [$new_net getITerms] { if {[$iterm isOutputSignal]} { set inst [$iterm getInst] } }
  }
  if {$inst eq "" || ![string match eco_slew_buffer_* [$inst getName]]} {
    utl::error FLW 939 "ECO route: no buffer was inserted on net $name"
  }
  foreach iterm $far {
    if {[$iterm getNet] ne $new_net} { utl::error FLW 955 "ECO route: a far load of $name is not on [$new_net getName]" }
  }
  utl::report "ECO route: net $name: [$inst getName] ([[$inst getMaster] getName]) drives [[[lindex $far 0] getNet] getName]"
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
}
# Every other cell is locked while the legalizer places the new ones, and placed again after.
set status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} { dict set status [$inst getName] $inst; $inst setPlacementStatus LOCKED }
}
detailed_placement
dict for {name inst} $status { $inst setPlacementStatus PLACED }
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  utl::report [format "ECO route: %s placed at (%.2f, %.2f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ROUTING
# The global router gives the changed nets guides of their own; every other net keeps the guides of
# the route stage. Every wire then goes, and the detailed router routes the whole block again from
# those guides, as in the route stage. Two tries on rb5 that kept the wires of the unchanged nets
# did not converge: the router read 1,241 violations after its first pass (1,141 of them metal
# spacing on M1 and M2, away from the changes) where only the guides of the changed nets were kept,
# and 1,028 where every net kept its guides, which stood at 954 in the third pass when the router
# stopped on a scan-enable pin without an access point (DRT-1231), as the routed-ECO trials on
# route4 had.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_route.rpt
set unguided 0
set wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr wires }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} { incr unguided }
}
if {$unguided > 0} { utl::error FLW 940 "ECO route: $unguided nets have no route guides" }
utl::report "ECO route: the wires of $wires nets go; every net is routed again from its guides"
# The tiles of the route stage.
source [file join [file dirname [info script]] route_pre.tcl]
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted > 0} { utl::error FLW 933 "ECO route: $unrouted nets have no wires after routing" }
if {![file exists $::env(REPORTS_DIR)/5_eco_route_drc.rpt]} { utl::error FLW 954 "ECO route: no violation report" }
set violations 0
set in [open $::env(REPORTS_DIR)/5_eco_route_drc.rpt]
foreach line [split [read $in] "\n"] { if {[string match "violation type*" $line]} { incr violations } }
close $in
utl::report "ECO route: $violations routing violations after the detailed router"
if {$violations > 0} { utl::error FLW 934 "ECO route: the detailed router left $violations violations" }
# Fillers go in after the route, as in the route stage.
filler_placement $::env(FILL_CELLS)
# The split nets' slew is read by flow/eco.tcl's extraction of this database and by sign-off; this
# session does not extract.
orfs_write_db $::env(ECO_OUTPUT_ODB)
