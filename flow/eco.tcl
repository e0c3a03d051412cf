# ECO ON THE ROUTED BLOCK
# Reads the detail-routed database of the base run, extracts it with the platform's rules, and
# mends timing on the extracted parasitics by threshold-voltage swaps alone:
#   0. clock skew: cells of the clock tree above the earliest and the latest registers go to a
#      slower or a faster flavour, until the registers' clock arrivals lie within the skew aim,
#      where no RAM's clock lead on its driving flops leaves its window; a RAM whose lead is
#      short or long moves its own clock buffer, before and after these swaps;
#   1. setup: the resizer swaps cells on failing paths to a faster flavour;
#   2. hold: cells on paths under the hold margin at either corner go to a slower flavour, where
#      every path through the cell keeps a setup margin;
#   3. setup again; 3b. setup by the clock: an endpoint still under the aim takes a clock cell one
#      flavour slower above its capture register or one faster above its launch register, where
#      no other slack, hold or the skew span suffers; and 4. slew: drivers of loads near the slew
#      limit go to a faster flavour.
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
# The clock hooks name some nets after the instance that drives them (519 on rebuild rb3). In a SPEF
# file the timer takes such a net's nodes for the instance's pins and drops the net's parasitics
# (STA-1652), which left the clock hooks' nets unextracted in this view up to run eco4. They take
# the suffix _net in this session before anything is extracted; flow/eco_apply.tcl renames them the
# same way in the database that it writes.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new "${name}_net"
  set k 0
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} { set new "${name}_net[incr k]" }
  if {![$net rename $new]} { utl::error FLW 912 "ECO: net $name could not be renamed" }
  incr renamed
}
utl::report "ECO: $renamed nets renamed that shared a name with an instance"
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
# Clock skew: the specification allows 8% of the period (75 ps) over every clk register at SS and
# at FF. This view read 100.1 ps at SS on run eco3, the same as the own clock-tree check, which reads
# the same extraction; the aim leaves 7 ps for the later swaps' effects.
set skew_aim 68.0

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
  # From eco3 to eco10 the state after the hold swaps read near -1,400 ps of setup that the next
  # timing update did not confirm, so such a reading prints its path.
  if {[sta::worst_slack_cmd max] < -100e-12} {
    report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins nets fanout} -digits 1
  }
}

# Flavours from fast to slow; a swap moves a cell one step.
set flavours {SL L R}
proc flavour_master {master step} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem flavour]} { return "" }
  set index [expr {[lsearch -exact $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} { return "" }
  set other [[ord::get_db] findMaster "$stem[lindex $::flavours $index]"]
  if {$other eq "NULL" || [get_lib_cells -quiet */[$other getName]] eq ""} { return "" }
  return $other
}
proc slower_master {master} { return [flavour_master $master 1] }
proc faster_master {master} { return [flavour_master $master -1] }

# Each instance's master before the ECO.
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

extract eco_before
report_state "before"

# The global router follows every master swap in its own data, which it builds here; the guides
# are not routed again.
global_route -start_incremental

# 0. CLOCK SKEW
# Every clk register below the tree, as the own clock-tree check counts them (the TAP's registers
# run on tck). Each clock cell above a register lists the registers below it.
proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
  return [$inst findITerm A]
}
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
    if {$driver eq ""} break
    lappend path $driver
    set input [clock_input $driver]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $path
}
proc clock_arrival {iterm scene} {
  set pin_name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  sta::redirect_string_begin
  report_arrival -scene $scene [get_pins $pin_name]
  set report [sta::redirect_string_end]
  if {![regexp {\(clk \^\)\s+r\s+([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    utl::error FLW 917 "ECO clock skew: no clk arrival at $pin_name"
  }
  return $late
}
set sinks {}
set paths {}
set below {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF|DLL)} [[$inst getMaster] getName]] || [string match u_tap.* [$inst getName]]} continue
  # A spare flop has no clock while its clock pin stays on its group's tie net.
  set clock_net [[$inst findITerm CLK] getNet]
  if {[regexp {^(spare_\d+_\d+)_flop$} [$inst getName] -> group] && $clock_net ne "NULL" &&
      [$clock_net getName] eq "${group}_low"} continue
  set index [llength $sinks]
  lappend sinks [$inst findITerm CLK]
  set path [clock_path [$inst findITerm CLK]]
  lappend paths $path
  foreach cell $path { dict lappend below [$cell getName] $index }
}
# RAM clock lead. Each RAM is clocked ahead of the mean of its driving flops at the slow corner, by
# 20 to 80 ps in the own clock-tree check; the ECO keeps 24 to 76. Up to run eco6 the skew swaps
# left the cells above a RAM as they were and did not see the leads: they made 16 leaves of
# clock_gate_lane2_r3 faster, which moved u_ram_s2_1's driving flops earlier, and sign-off's
# extraction read its lead at 12.7 ps. The driving flops are found as the own check finds them.
# Each clock cell now carries its effect on every lead: a cell above a share of a RAM's driving flops
# moves the lead with them, a cell above the RAM moves it the other way, and a skew swap is taken
# only where no lead leaves the window, or where it comes nearer to it.
set lead_window {24.0 76.0}
set ram_above {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  foreach cell [clock_path [$inst findITerm clk]] { dict lappend ram_above [$cell getName] [$inst getName] }
}
set sink_index {}
set index 0
foreach iterm $sinks { dict set sink_index [[$iterm getInst] getName] $index; incr index }
set ram_pins {}
set ram_flops {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend inputs [get_pins "$name/[[$iterm getMTerm] getName]"]
    }
  }
  set indices {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    if {![regexp {^(SDFH|DFF)} [get_property $cell ref_name]]} continue
    set flop [[sta::sta_to_db_inst $cell] getName]
    if {![dict exists $sink_index $flop]} { utl::error FLW 918 "ECO RAM lead: $flop drives $name but is no clk register" }
    lappend indices [dict get $sink_index $flop]
  }
  if {[llength $indices] == 0} { utl::error FLW 919 "ECO RAM lead: $name has no driving flops" }
  dict set ram_pins $name [$inst findITerm clk]
  dict set ram_flops $name $indices
}
# For each clock cell, the share of each RAM's driving flops that lie below it.
set flop_rams {}
dict for {name indices} $ram_flops {
  foreach i $indices { dict lappend flop_rams $i $name }
}
set ram_share {}
dict for {cell indices} $below {
  set counts {}
  foreach i $indices {
    if {[dict exists $flop_rams $i]} { foreach ram [dict get $flop_rams $i] { dict incr counts $ram } }
  }
  dict for {ram count} $counts {
    dict lappend ram_share $cell [list $ram [expr {double($count) / [llength [dict get $ram_flops $ram]]}]]
  }
}
proc ram_leads {arrivals} {
  set leads {}
  set slow [dict get $arrivals slow]
  dict for {name indices} $::ram_flops {
    set sum 0.0
    foreach i $indices { set sum [expr {$sum + [lindex $slow $i]}] }
    dict set leads $name [expr {$sum / [llength $indices] - [clock_arrival [dict get $::ram_pins $name] slow]}]
  }
  return $leads
}
proc report_leads {label leads} {
  set items {}
  dict for {name lead} $leads { lappend items [format "%s %.1f" [lindex [split $name .] 0] $lead] }
  utl::report "ECO RAM lead $label (ps): [join $items {, }]"
}
# A RAM whose lead is outside lo..hi moves its own clock cells (those with no register below them:
# its buffer and any delay chain ahead of it), the one nearest the RAM first, one flavour a round:
# faster where the lead is short, slower where it is long.
proc repair_leads {lo hi label} {
  set swaps 0
  for {set round 0} {$round < 4} {incr round} {
    set arrivals [dict create slow [lmap iterm $::sinks {clock_arrival $iterm slow}]]
    set leads [ram_leads $arrivals]
    report_leads "$label $round" $leads
    set moved 0
    dict for {name lead} $leads {
      set direction 0
      if {$lead < $lo} { set direction -1 }
      if {$lead > $hi} { set direction 1 }
      if {$direction == 0} continue
      set cell_moved 0
      foreach cell [clock_path [dict get $::ram_pins $name]] {
        if {[dict exists $::below [$cell getName]]} break
        set other [flavour_master [$cell getMaster] $direction]
        if {$other eq ""} continue
        utl::report [format "ECO RAM lead %s: %s at %.1f ps, %s %s %s" $label $name $lead [$cell getName] \
          [[$cell getMaster] getName] [expr {$direction < 0 ? "faster" : "slower"}]]
        $cell swapMaster $other
        incr swaps
        set cell_moved 1
        break
      }
      if {!$cell_moved} { utl::report [format "ECO RAM lead %s: %s at %.1f ps has no own clock cell left to move" $label $name $lead] }
      incr moved $cell_moved
    }
    if {$moved == 0} break
  }
  utl::report "ECO RAM lead $label: $swaps clock cells swapped"
  return $swaps
}
# The leads that the route left below 35 ps are lengthened first, so that the skew swaps have room.
set lead_swaps [repair_leads 35.0 [lindex $lead_window 1] "before the skew swaps"]
# The window of the skew aim that leaves the fewest registers outside, at one corner.
proc best_window {values} {
  set sorted [lsort -real $values]
  set n [llength $sorted]
  set best_lo [lindex $sorted 0]; set best_out $n; set j 0
  for {set i 0} {$i < $n} {incr i} {
    set lo [lindex $sorted $i]
    while {$j < $n && [lindex $sorted $j] <= $lo + $::skew_aim} { incr j }
    set out [expr {$i + $n - $j}]
    if {$out < $best_out} { set best_out $out; set best_lo $lo }
  }
  return $best_lo
}
# One swap moves a clock cell's registers by about this much (ps, slow and fast); a cell is chosen
# only where none of its registers leaves the window by that move.
set clock_step {6.0 4.0}
set clock_swaps 0
for {set round 0} {$round < 10} {incr round} {
  set arrivals {}
  foreach scene {slow fast} {
    dict set arrivals $scene [lmap iterm $sinks {clock_arrival $iterm $scene}]
  }
  set done 1
  set window {}
  foreach scene {slow fast} {
    set values [dict get $arrivals $scene]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    utl::report [format "ECO clock skew round %d: %s %.1f ps over %d registers" $round $scene $spread [llength $values]]
    if {$spread > $skew_aim} { set done 0 }
    set lo [best_window $values]
    dict set window $scene [list $lo [expr {$lo + $skew_aim}]]
  }
  set leads [ram_leads $arrivals]
  report_leads "round $round" $leads
  if {$done} break
  # Each cell's earliest and latest register at each corner.
  set extent {}
  dict for {name indices} $below {
    set row {}
    foreach scene {slow fast} {
      set values [dict get $arrivals $scene]
      set cell_values [lmap i $indices {lindex $values $i}]
      lappend row [tcl::mathfunc::min {*}$cell_values] [tcl::mathfunc::max {*}$cell_values]
    }
    dict set extent $name $row
  }
  set chosen {}
  set index -1
  foreach path $paths {
    incr index
    set direction 0
    foreach scene {slow fast} {
      lassign [dict get $window $scene] lo hi
      set value [lindex [dict get $arrivals $scene] $index]
      if {$value < $lo} { set direction 1 }
      if {$value > $hi} { set direction -1 }
    }
    if {$direction == 0} continue
    # One cell moves a register's clock in a round: a path with a chosen cell on it waits.
    set taken 0
    foreach cell $path { if {[dict exists $chosen [$cell getName]]} { set taken 1 } }
    if {$taken} continue
    # The highest cell on the path whose registers all stay inside the window after the move.
    foreach cell [lreverse $path] {
      set name [$cell getName]
      if {[flavour_master [$cell getMaster] $direction] eq ""} continue
      lassign [dict get $extent $name] slow_min slow_max fast_min fast_max
      lassign [dict get $window slow] slow_lo slow_hi
      lassign [dict get $window fast] fast_lo fast_hi
      lassign $clock_step step_slow step_fast
      if {$direction < 0 && ($slow_min - $step_slow < $slow_lo || $fast_min - $step_fast < $fast_lo)} continue
      if {$direction > 0 && ($slow_max + $step_slow > $slow_hi || $fast_max + $step_fast > $fast_hi)} continue
      # The cell's effect on each lead, as a share of one step: plus its share of the RAM's driving
      # flops, minus one where it lies above the RAM. The leads carry this round's earlier choices.
      set effects {}
      if {[dict exists $ram_share $name]} {
        foreach item [dict get $ram_share $name] { lassign $item ram share; dict set effects $ram $share }
      }
      if {[dict exists $ram_above $name]} {
        foreach ram [dict get $ram_above $name] {
          dict set effects $ram [expr {([dict exists $effects $ram] ? [dict get $effects $ram] : 0.0) - 1.0}]
        }
      }
      set lead_ok 1
      set new_leads {}
      lassign $lead_window lead_lo lead_hi
      dict for {ram share} $effects {
        set old_lead [dict get $leads $ram]
        set new_lead [expr {$old_lead + $direction * $step_slow * $share}]
        set old_out [expr {max($lead_lo - $old_lead, $old_lead - $lead_hi, 0.0)}]
        set new_out [expr {max($lead_lo - $new_lead, $new_lead - $lead_hi, 0.0)}]
        if {$new_out > 0.0 && $new_out >= $old_out} { set lead_ok 0 }
        dict set new_leads $ram $new_lead
      }
      if {!$lead_ok} continue
      set leads [dict merge $leads $new_leads]
      dict set chosen $name [list $cell $direction]
      break
    }
  }
  if {[dict size $chosen] == 0} { utl::report "ECO clock skew round $round: no cell can move"; break }
  dict for {name choice} $chosen {
    lassign $choice cell direction
    utl::report "ECO clock skew round $round: $name [[$cell getMaster] getName] [expr {$direction < 0 ? "faster" : "slower"}]"
    $cell swapMaster [flavour_master [$cell getMaster] $direction]
    incr clock_swaps
  }
}
utl::report "ECO clock skew: $clock_swaps clock cells swapped"

# 0b. RAM CLOCK LEAD
# A lead that the skew swaps left outside the window is mended by the RAM's own clock cells.
incr lead_swaps [repair_leads {*}$lead_window "after the skew swaps"]
utl::report "ECO RAM lead: $lead_swaps clock cells swapped"
report_state "after the clock skew swaps"

# 1. SETUP
repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -skip_last_gasp -verbose
report_state "after setup swaps"

# 2. HOLD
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

# 3b. SETUP BY THE CLOCK
# A path whose cells are all in the fastest flavour already can still fail by a few ps: on rebuild
# rb5 (eco8) u_front.u_scatter_control.divisor[53] to lane 3's divider step missed by 10.2 ps at SS,
# every cell SLVT, with its launch clock 73 ps later than its capture clock. Such an endpoint takes
# a clock swap: a clock cell above the capture register only goes one flavour slower, or one above
# the launch register only one flavour faster, the cell with the fewest registers below it first.
# A trial swap stays only where the endpoint gains, no endpoint falls under the setup aim or the hold
# margin that was not there before, the worst setup and hold slack do not fall, and the registers
# below the cell stay within the skew span at both corners. Cells above a RAM or above a RAM's
# driving flops stay as they are, so that the RAM leads hold.
set clock_setup_aim 5.0
set clock_setup_max_registers 1000
proc slack_count {kind limit} {
  return [llength [find_timing_paths -path_delay $kind -slack_max $limit -group_path_count 5000 -endpoint_path_count 1]]
}
proc worst_slack_of {kind} {
  set worst 1e9
  foreach end [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}
proc pin_slack {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} { utl::error FLW 928 "ECO clock setup: no setup slack at [get_property $pin full_name]" }
  return $slack
}
# The clk register that a path starts or ends at, or "" for a port, a RAM or a tck register.
proc register_of {pin} {
  if {[catch {get_cells -quiet -of_objects $pin} cells] || $cells eq ""} { return "" }
  set inst [sta::sta_to_db_inst $cells]
  if {$inst eq "NULL" || ![dict exists $::sink_index [$inst getName]]} { return "" }
  return $inst
}
proc baseline {} {
  return [list [slack_count max $::clock_setup_aim] [slack_count min $::hold_margin] [worst_slack_of max] [worst_slack_of min]]
}
proc spans {} {
  set result {}
  foreach scene {slow fast} {
    set values [lmap iterm $::sinks {clock_arrival $iterm $scene}]
    dict set result $scene [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $result
}
# The span that the step allows at each corner: the skew aim, or the span before the step where wider.
set span_before [spans]
set span_limit {}
foreach scene {slow fast} {
  lassign [dict get $span_before $scene] lo hi
  dict set span_limit $scene [list $lo $hi [expr {max($skew_aim, $hi - $lo)}]]
  utl::report [format "ECO clock setup: %s clock span %.1f ps before the step" $scene [expr {$hi - $lo}]]
}
set clock_setup_swaps 0
set tried {}
for {set round 0} {$round < 6} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $clock_setup_aim -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} break
  set items {}
  foreach end $ends {
    lappend items [list [get_property $end endpoint] [get_property $end startpoint] [get_property $end slack]]
  }
  set round_swaps 0
  lassign [baseline] setup_count hold_count setup_worst hold_worst
  foreach item $items {
    lassign $item end_pin start_pin end_slack
    set end_slack [pin_slack $end_pin]
    if {$end_slack >= $clock_setup_aim} continue
    set capture [register_of $end_pin]
    set launch [register_of $start_pin]
    set capture_path [expr {$capture eq "" ? {} : [clock_path [$capture findITerm CLK]]}]
    set launch_path [expr {$launch eq "" ? {} : [clock_path [$launch findITerm CLK]]}]
    set common {}
    foreach cell $capture_path { if {[lsearch -exact $launch_path $cell] >= 0} { dict set common [$cell getName] 1 } }
    set candidates {}
    foreach {path direction} [list $capture_path 1 $launch_path -1] {
      foreach cell $path {
        set name [$cell getName]
        if {[dict exists $common $name] || [dict exists $tried $name]} continue
        if {![dict exists $below $name] || [llength [dict get $below $name]] > $clock_setup_max_registers} continue
        if {[dict exists $ram_above $name] || [dict exists $ram_share $name]} continue
        if {[flavour_master [$cell getMaster] $direction] eq ""} continue
        lappend candidates [list [llength [dict get $below $name]] $cell $direction]
      }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
      if {$end_slack >= $clock_setup_aim} break
      lassign $candidate count cell direction
      set name [$cell getName]
      if {[dict exists $tried $name]} continue
      dict set tried $name 1
      set old_master [$cell getMaster]
      $cell swapMaster [flavour_master $old_master $direction]
      set new_slack [pin_slack $end_pin]
      set reason ""
      if {$new_slack < $end_slack + 1.0} { set reason "endpoint [format %.1f $end_slack] to [format %.1f $new_slack] ps" }
      if {$reason eq "" && [slack_count max $clock_setup_aim] > $setup_count} { set reason "more endpoints under the setup aim" }
      if {$reason eq "" && [worst_slack_of max] < $setup_worst - 0.05} { set reason "worst setup falls" }
      if {$reason eq "" && [slack_count min $hold_margin] > $hold_count} { set reason "more endpoints under the hold margin" }
      if {$reason eq "" && [worst_slack_of min] < $hold_worst - 0.05} { set reason "worst hold falls" }
      if {$reason eq ""} {
        foreach scene {slow fast} {
          lassign [dict get $span_limit $scene] lo hi limit
          foreach i [dict get $below $name] {
            set value [clock_arrival [lindex $sinks $i] $scene]
            if {$value > $lo + $limit || $value < $hi - $limit} { set reason "register outside the $scene clock span"; break }
          }
          if {$reason ne ""} break
        }
      }
      set label [expr {$direction > 0 ? "slower (capture)" : "faster (launch)"}]
      if {$reason ne ""} {
        $cell swapMaster $old_master
        utl::report "ECO clock setup: [get_property $end_pin full_name]: $name $label not taken, $reason"
        continue
      }
      utl::report [format "ECO clock setup: %s: %s (%d registers) %s, %.1f to %.1f ps" [get_property $end_pin full_name] $name \
        $count $label $end_slack $new_slack]
      set end_slack $new_slack
      lassign [baseline] setup_count hold_count setup_worst hold_worst
      incr clock_setup_swaps
      incr round_swaps
    }
  }
  if {$round_swaps == 0} break
}
utl::report "ECO clock setup: $clock_setup_swaps clock cells swapped"
report_state "after the setup swaps in the clock"

# 4. SLEW
# The design limit is lowered to the margin for this step only; report_check_types then lists every
# load pin over it, and the driver of each such net moves one flavour faster.
# On run eco4 sign-off still read 320.009 ps at FF on net20112 after its driver's swap; a trial of
# this stage that also made the drivers further up that net's input faster, over four rounds, left
# its 15 loads over 300 ps as they were (the slew is the wire's), so only the net's own driver moves.
set_max_transition $slew_limit [current_design]
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name slew]} continue
    lappend pins [list $pin_name $slew]
  }
  return $pins
}
set violators [slew_violators]
set slew_drivers {}
foreach item $violators {
  lassign $item pin_name slew
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { set pin [get_ports -quiet $pin_name] }
  if {$pin eq ""} { utl::error FLW 916 "ECO slew: no pin $pin_name in the report" }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set slew_drivers [[$iterm getInst] getName] [$iterm getInst] }
  }
}
set slew_swaps 0
dict for {name inst} $slew_drivers {
  set faster [faster_master [$inst getMaster]]
  if {$faster eq ""} { utl::report "ECO slew: $name ([[$inst getMaster] getName]) has no faster flavour"; continue }
  $inst swapMaster $faster
  incr slew_swaps
}
utl::report "ECO slew: [llength $violators] load pins over $slew_limit ps, $slew_swaps of [dict size $slew_drivers] drivers made faster"
foreach item [slew_violators] { utl::report "ECO slew: still over $slew_limit ps: $item" }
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
