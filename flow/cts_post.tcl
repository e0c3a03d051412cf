# TREE TIMING
# Port budgets count from the mean clock arrival at the registers, so the constraints are read again
# with the tree in place before the macros are hung and timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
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

# MACRO CLOCK PINS
# Each RAM is hung on the ungated branch above its own driving flops that arrives about 50 ps before
# them, so its inputs see no added hold need. The 50 ps come out of their setup budget.
set block [ord::get_db_block]
set macro_lead 50.0
set distance_weight 0.5   ;# ps per um of wire to the RAM's pin
dict for {name original} $::macro_clock_nets {
  set inst [$block findInst $name]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend inputs [get_pins "$name/[[$iterm getMTerm] getName]"]
    }
  }
  set flops {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    if {[regexp {^(SDFH|DFF)} [get_property $cell ref_name]]} { lappend flops $cell }
  }

  # Candidate branches run from each flop's leaf net up to the root. Only nets above every clock
  # gate qualify, because a lane gate is closed during BIST and the RAMs must keep their clock.
  set clock_pin_box [[$inst findITerm clk] getBBox]
  set candidates {}
  set arrivals {}
  foreach cell $flops {
    set clock_pin [[sta::sta_to_db_inst $cell] findITerm CLK]
    lappend arrivals [clock_arrival $clock_pin]
    set path {}
    set net [$clock_pin getNet]
    while {$net ne "NULL"} {
      set driver [net_driver_pin $net]
      if {$driver eq ""} break
      set driver_inst [$driver getInst]
      set gate [string match ICG* [[$driver_inst getMaster] getName]]
      lappend path [list $net $driver $gate]
      set input [$driver_inst findITerm A]
      if {$input eq "NULL"} { set input [$driver_inst findITerm CLK] }
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    set above_gate 1
    foreach step $path {
      if {[lindex $step 2]} { set above_gate 0 }
    }
    foreach step $path {
      lassign $step net driver gate
      if {$gate} {
        set above_gate 1
        continue
      }
      if {!$above_gate || [dict exists $candidates [$net getName]]} continue
      set location [[$driver getInst] getLocation]
      set distance [expr {(abs([lindex $location 0] - [$clock_pin_box xMin]) + abs([lindex $location 1] - [$clock_pin_box yMin])) / double([$block getDbUnitsPerMicron])}]
      dict set candidates [$net getName] [list [clock_arrival $driver] $distance]
    }
  }
  if {[llength $arrivals] == 0} {
    [$inst findITerm clk] connect [$block findNet $original]
    utl::warn FLW 902 "$name has no driving flops, kept on $original"
    continue
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $macro_lead}]
  set best ""
  set best_cost 1e9
  dict for {net figures} $candidates {
    lassign $figures arrival distance
    set cost [expr {abs($arrival - $target) + $distance_weight * $distance}]
    if {$cost < $best_cost} { set best $net; set best_cost $cost }
  }
  [$inst findITerm clk] connect [$block findNet $best]
  lassign [dict get $candidates $best] arrival distance
  utl::report [format "%s clocked from %s, %.0f ps against a target of %.0f ps, driver %.0f um away (%d driving flops)" \
    $name $best $arrival $target $distance [llength $flops]]
}

# REPAIR
# Setup repair can be left to later stages (CTS_REPAIR_SETUP = 0) while the RTL still misses by
# more than sizing can recover. Hold is always repaired here, on the built tree.
estimate_parasitics -placement
if {$::env(CTS_REPAIR_SETUP)} {
  repair_timing_helper -setup
}
repair_timing_helper -hold
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
