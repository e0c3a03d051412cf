# ECO ON THE ROUTED BLOCK
# Reads the detail-routed database of the base run, extracts it with the platform's rules, and
# mends timing on the extracted parasitics by threshold-voltage swaps alone:
#   1. setup: the resizer swaps cells on failing paths to a faster flavour;
#   2. hold: cells on paths under the hold margin at either corner go to a slower flavour, where
#      every path through the cell keeps a setup margin.
# The flavours of a cell share its outline and pin shapes (checked below for every swap), so no
# cell moves and no wire changes. A first version of this stage also inserted hold buffers and
# sized cells; the detailed router then routed the whole block again from its guides (about
# 2 hours and 48 GB in run route3), so that version was stopped and replaced by this one.
# This session writes the list of swaps; flow/eco_apply.tcl applies it to the routed database and
# writes 5_route.odb of the eco variant, which the flow's finishing and GDS steps then take.
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_pins.tcl]
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_INPUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
# The flow bars scan flops (SDF*) from synthesis and repair, since scan is inserted by its own
# script. A flavour swap keeps a scan flop a scan flop, so the ECO lets the resizer swap them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

set eco_dir [file dirname $::env(ECO_SWAP_LIST)]
# MARGINS, in ps. On run eco1 sign-off read the register paths' setup exactly as this view did
# (-34.7 ps). On run eco3, where this view ended at +0.6 ps after swaps to zero slack, sign-off read
# -6.8 ps in func and -18.9 ps in capture and tap mode (u_mbist.busy through the RAM select tree to
# u_ram_s3_1's ce_in, whose sign-off clock uncertainty in those modes is 28 ps). Setup swaps
# therefore aim at 20 ps. Hold swaps aim at the flow's hold margin, which sign-off met at every
# corner on eco3, and slow a cell only where every path through it keeps 25 ps of setup slack, so
# that the second setup pass does not undo them.
set setup_margin 20
set hold_margin 10
set hold_setup_margin 25
# Slew: the kit's limit is 320 ps on every pin at every corner. Sign-off read 322.2 ps at FF on six
# loads of one 89-load net (net20112, BUFx10 in LVT) on eco3, where this view read less, so every
# driver whose load pins come within 300 ps here takes a faster flavour.
set slew_limit 300

proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::eco_dir/$name.spef
  read_spef $::eco_dir/$name.spef
}

proc report_state {label} {
  utl::report "ECO $label (ps):"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

# Each instance's master before the ECO.
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

extract eco_before
report_state "before"

# The global router follows every master swap in its own data, which it builds here; the guides
# are not routed again.
global_route -start_incremental

# 1. SETUP
repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -skip_last_gasp -verbose
report_state "after setup swaps"

# 2. HOLD
# Flavours from fast to slow; a cell on a path below the hold margin moves one step to the right.
set flavours {SL L R}
proc slower_master {master} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem flavour]} { return "" }
  set index [lsearch -exact $::flavours $flavour]
  if {$index < 0 || $index == [llength $::flavours] - 1} { return "" }
  set slower [[ord::get_db] findMaster "$stem[lindex $::flavours [expr {$index + 1}]]"]
  if {$slower eq "NULL" || [get_lib_cells -quiet */[$slower getName]] eq ""} { return "" }
  return $slower
}

# The worst setup slack of any path through an output pin, over both corners.
proc setup_slack {pin} {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} { return 1e9 }
  return $slack
}

set hold_swaps 0
for {set round 0} {$round < 12} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $hold_margin -sort_by_slack]
  if {[llength $ends] == 0} break
  # Choices are made on this round's timing, and the swaps follow once all are made, since a swap
  # invalidates the paths that the timer returned.
  # A setup query also invalidates the timer's paths, so each path's output pins are read first.
  set path_pins {}
  foreach end $ends {
    set outputs {}
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] eq "output"} { lappend outputs $pin }
    }
    lappend path_pins $outputs
  }
  set ends {}
  set seen {}
  set chosen {}
  foreach outputs $path_pins {
    # The cell with the most setup slack on the path is slowed.
    set best ""
    set best_slack -1e9
    foreach pin $outputs {
      set db_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$db_inst eq "NULL" || [dict exists $seen [$db_inst getName]]} continue
      # Clock gates and cells that drive a clock net stay as they are: they belong to the tree.
      if {[string match ICG* [[$db_inst getMaster] getName]]} continue
      set out_net [[$db_inst findITerm [get_property $pin lib_pin_name]] getNet]
      if {$out_net eq "NULL" || [$out_net getSigType] eq "CLOCK"} continue
      if {[slower_master [$db_inst getMaster]] eq ""} continue
      set slack [setup_slack $pin]
      if {$slack > $hold_setup_margin && $slack > $best_slack} {
        set best $db_inst
        set best_slack $slack
      }
    }
    if {$best eq ""} continue
    dict set seen [$best getName] 1
    lappend chosen $best
  }
  foreach inst $chosen { $inst swapMaster [slower_master [$inst getMaster]] }
  set swapped_this_round [llength $chosen]
  incr hold_swaps $swapped_this_round
  utl::report "ECO hold round $round: $swapped_this_round cells slowed"
  if {$swapped_this_round == 0} break
}
utl::report "ECO: $hold_swaps cells slowed for hold"
report_state "after hold swaps"

# 3. SETUP AGAIN
# Slowed cells keep at least the hold step's setup margin, so a second pass of setup swaps touches
# only paths that the hold step pushed over.
repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -skip_last_gasp -verbose
report_state "after the second setup swaps"

# 4. SLEW
# The design limit is lowered to the margin for this step only; report_check_types then lists every
# load pin over it, and the driver of each such net moves one flavour faster.
proc faster_master {master} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem flavour]} { return "" }
  set index [lsearch -exact $::flavours $flavour]
  if {$index <= 0} { return "" }
  set faster [[ord::get_db] findMaster "$stem[lindex $::flavours [expr {$index - 1}]]"]
  if {$faster eq "NULL" || [get_lib_cells -quiet */[$faster getName]] eq ""} { return "" }
  return $faster
}
set_max_transition $slew_limit [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_drivers {}
set slew_pins 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
  incr slew_pins
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { set pin [get_ports -quiet $pin_name] }
  if {$pin eq ""} { utl::warn FLW 916 "ECO slew: no pin $pin_name in the report"; continue }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set db_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {$db_inst ne "NULL"} { dict set slew_drivers [$db_inst getName] $db_inst }
  }
}
set slew_swaps 0
dict for {name inst} $slew_drivers {
  set faster [faster_master [$inst getMaster]]
  if {$faster eq ""} { utl::report "ECO slew: $name ([[$inst getMaster] getName]) has no faster flavour"; continue }
  $inst swapMaster $faster
  incr slew_swaps
}
utl::report "ECO slew: $slew_pins load pins over $slew_limit ps, $slew_swaps of [dict size $slew_drivers] drivers made faster"
set_max_transition 320 [current_design]
report_state "after the slew swaps"

# SWAP LIST
# Every changed instance must keep its outline and pin shapes. The resizer's session loses the
# wires of some nets whose cells it swapped (3,822 nets in the first try of this stage), so this
# session writes only the list of swaps, and flow/eco_apply.tcl applies it to the routed database
# in a session of its own, with no resizer or router loaded.
if {[dict size $before] != [llength [$block getInsts]]} { utl::error FLW 915 "ECO: the instance count changed" }
set changed 0
set flavour_count {}
set out [open $::env(ECO_SWAP_LIST) w]
puts $out "# instance, master before, master after: threshold-voltage swaps written by flow/eco.tcl"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { utl::error FLW 913 "ECO: $name is a new instance" }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} continue
  incr changed
  if {[pin_shapes [[ord::get_db] findMaster $old]] ne [pin_shapes [$inst getMaster]]} {
    utl::error FLW 914 "ECO: $name went from $old to $new, whose pins differ"
  }
  regexp {_(SL|L|R)$} $old -> from
  regexp {_(SL|L|R)$} $new -> to
  dict incr flavour_count "$from to $to"
  puts $out [list $name $old $new]
}
close $out
set counts {}
dict for {step number} $flavour_count { lappend counts "$step: $number" }
utl::report "ECO: $changed instances change flavour ([join $counts {, }])"
