source [file join [file dirname [info script]] verdict.tcl]

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)]} {
  foreach corner {slow fast} { read_spef -corner $corner $::env(CHECK_SPEF) }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Database names escape the brackets of flattened names, and the timer's do not.
proc clock_arrival {iterm scene} {
  set pin_name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  sta::redirect_string_begin
  report_arrival -scene $scene [get_pins $pin_name]
  set report [sta::redirect_string_end]
  if {![regexp {\(clk \^\)\s+r\s+([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    error "no clk arrival at $pin_name"
  }
  return $late
}

# The clock gate above a sink, or the root.
proc clock_group {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return root }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return root }
    set net [$input getNet]
  }
  return root
}

# BAD INPUT
# With CLOCK_NEGATIVE set, one RAM is moved to the root net and a sample of flops gets a chain
# of buffers in its clock, so skew and the RAM lead must fail.
if {[info exists ::env(CLOCK_NEGATIVE)]} {
  set root [$block findNet clk]
  set ram [$block findInst u_ram_a0.u_macro]
  [$ram findITerm clk] disconnect
  [$ram findITerm clk] connect $root
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] || [incr count] % 400} continue
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    foreach stage {0 1 2 3 4 5} {
      set buffer [odb::dbInst_create $block $master "clock_negative_${count}_$stage"]
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      set next [odb::dbNet_create $block "clock_negative_${count}_$stage"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $next
      set net $next
    }
    $pin disconnect
    $pin connect $net
  }
  estimate_parasitics -placement
}

# REGISTER ARRIVALS
# Skew is the spread of late arrivals over every clk register at one corner, and insertion delay
# the latest of them. A spare flop is left out while its clock is tied low.
set period 938.0
set skew_limit [expr {0.08 * $period}]
foreach scene {slow fast} {
  set arrivals {}
  set by_group {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF|DLL)} [[$inst getMaster] getName]]} continue
    if {[string match u_tap.* [$inst getName]]} continue
    set pin [$inst findITerm CLK]
    if {[regexp {^(spare_\d+_\d+)_flop$} [$inst getName] -> group] && [$pin getNet] ne "NULL" &&
        [[$pin getNet] getName] eq "${group}_low"} continue
    set arrival [clock_arrival $pin $scene]
    lappend arrivals $arrival
    dict lappend by_group [clock_group $pin] $arrival
  }
  dict for {group values} $by_group {
    puts [format "INFO  %s %-28s %6d sinks, arrival %6.1f to %6.1f ps" $scene $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set ::mean($scene) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  verdict "skew $scene" [expr {$latest - $earliest > $skew_limit}] \
    [format "%d registers from %.1f to %.1f ps, skew %.1f ps against %.0f" [llength $arrivals] $earliest $latest [expr {$latest - $earliest}] $skew_limit]
  puts [format "INFO  insertion delay %s: %.1f ps latest, %.1f ps mean" $scene $latest $::mean($scene)]
}
verdict "insertion slow" [expr {$::mean(slow) > 520.0}] [format "mean register arrival %.1f ps against 520" $::mean(slow)]

# GATES IN SERIES
# Every gate hangs on the trunk, so no gate may be reached from another through buffers.
set nested {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set above [clock_group [$inst findITerm CLK]]
  if {$above ne "root"} { lappend nested "[$inst getName] below $above" }
}
verdict "gates in series" [expr {[llength $nested] > 0}] "[llength $nested] clock gates below another [lrange $nested 0 2]"

# RAM CLOCKS
# Each RAM hangs on the ungated tree, because the lane gates are closed during BIST, and is clocked
# 20 to 80 ps ahead of the mean of its driving flops at the slow corner.
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend inputs [get_pins "$name/[[$iterm getMTerm] getName]"]
    }
  }
  set flop_arrivals {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    if {![regexp {^(SDFH|DFF)} [get_property $cell ref_name]]} continue
    lappend flop_arrivals [clock_arrival [[sta::sta_to_db_inst $cell] findITerm CLK] slow]
  }
  set group [clock_group [$inst findITerm clk]]
  verdict "RAM clock $name" [expr {$group ne "root"}] "clocked from the [expr {$group eq "root" ? "ungated tree" : "branch below $group"}]"
  set ram_arrival [clock_arrival [$inst findITerm clk] slow]
  set lead [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals] - $ram_arrival}]
  verdict "RAM lead $name" [expr {$lead < 20.0 || $lead > 80.0}] [format "%.1f ps ahead of its %d driving flops" $lead [llength $flop_arrivals]]
}

if {$failures > 0} {
  puts "CLOCK TREE CHECK FAILED: $failures checks"
  exit 1
}
puts "CLOCK TREE CHECK PASSED"
