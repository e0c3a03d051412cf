set failures 0
proc verdict {name failed detail} {
  if {$failed} {
    puts "FAIL  $name: $detail"
    incr ::failures
  } else {
    puts "PASS  $name: $detail"
  }
}

read_db $::env(CHAIN_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chain_count 16
set hop_limit 25.0            ;# um, Manhattan, pins included
set balance_limit 0.02

proc centre {inst} {
  set box [$inst getBBox]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

proc port_centre {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

# CLOCK GROUPS
# The group of a clock pin is the clock gate, region tap or port reached through buffers and
# inverters, so the leaf and branch buffers under one gate or tap count as one group. The taps are
# buffers themselves and are told apart by name. The delay buffers above a tap share its prefix
# (clock_tap_r2_clock_delay_1), and the trace passes them.
set source_of [dict create]
proc clock_source {net} {
  if {$net eq "NULL"} { return {none none} }
  set name [$net getName]
  if {[dict exists $::source_of $name]} { return [dict get $::source_of $name] }
  set source {undriven undriven}
  foreach bterm [$net getBTerms] { set source [list port [$bterm getName]] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs $pin }
    }
    if {[regexp {^clock_tap_r[0-9]+$} [$driver getName]]} {
      set source [list tap [$driver getName]]
    } elseif {[string match ICG* $master]} {
      set source [list gate [$driver getName]]
    } elseif {[llength $inputs] == 1 && [regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set source [clock_source [[lindex $inputs 0] getNet]]
    } else {
      set source [list cell [$driver getName]]
    }
  }
  dict set ::source_of $name $source
  return $source
}

# The stitch records the group it used in the clock_group property of each scan flop and lockup
# latch. Before the tree is built every ungated register reaches the clk port, and the property
# alone tells the region taps apart. On a built tree the tree decides, and a property naming another
# gate or tap means that the tree hung the register elsewhere than the stitch assumed. Once the
# block carries such properties, a chain cell on the port without one fails as well.
set labelled 0
foreach inst [$block getInsts] {
  if {[odb::dbStringProperty_find $inst clock_group] ne "NULL"} { incr labelled }
}
set group_counts [dict create gate 0 tap 0 port 0 property 0 other 0]
set disagreements {}
set unlabelled {}
proc element_group {inst} {
  lassign [clock_source [[$inst findITerm CLK] getNet]] kind source
  set property [odb::dbStringProperty_find $inst clock_group]
  if {$kind eq "port" && $property ne "NULL"} {
    dict incr ::group_counts property
    return [$property getValue]
  }
  dict incr ::group_counts [expr {$kind in {gate tap port} ? $kind : "other"}]
  if {$kind eq "port" && $::labelled} { lappend ::unlabelled [$inst getName] }
  if {$kind in {gate tap} && $property ne "NULL" && [$property getValue] ne $source} {
    lappend ::disagreements "[$inst getName] on $source, property [$property getValue]"
  }
  return $source
}

proc region_tap {group} {
  regexp {^clock_tap_r[0-9]+$} $group
}

# SUCCESSORS
# The next element after a net is searched through buffers and inverters. A scan element is an SI
# pin of a scan flop, the D pin of a lockup latch or a scan_out port; other loads are functional.
proc successors {net} {
  set found {}
  set frontier [list [list $net 0 {}]]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next_frontier {}
    foreach entry $frontier {
      lassign $entry net invert path
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] $invert $path] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          lappend found [list flop $inst $invert $path]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
          lappend found [list lockup $inst $invert $path]
        } elseif {[regexp {^(BUF|HB)} $master] || [regexp {^(INV|CKINV)} $master]} {
          set output ""
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output [$other getNet] }
          }
          if {$output eq ""} continue
          set inverting [regexp {^(INV|CKINV)} $master]
          lappend next_frontier [list $output [expr {$invert ^ $inverting}] [concat $path [list [list $inst $inverting $output]]]]
        }
      }
    }
    set frontier $next_frontier
  }
  return $found
}

# TRACE
# Spare flops are scan cells with their inputs tied, left for later changes, and belong to no
# chain.
set scan_flops [dict create]
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
  } else {
    dict set scan_flops [$inst getName] ""
  }
}

set chain_file [open $::env(CHAIN_FILE) w]
puts $chain_file "# Scan chain definition, generated by scripts/scan_chains.tcl from [file tail $::env(CHAIN_ODB)]."
puts $chain_file "# chain INDEX in PORT out PORT length FLOPS lockups LATCHES inversion PARITY"
puts $chain_file "# element CHAIN STEP KIND INSTANCE CELL CLOCK_GROUP INVERTS PARITY X Y"
puts $chain_file "# STEP counts shift cycles and is - for cells that hold no bit. INVERTS is the cell's own"
puts $chain_file "# inversion and PARITY the inversion from the scan_in port to the cell's output."

set lengths {}
set broken {}
set repeated {}
set long_hops {}
set worst_hop 0.0
set chain_nets [dict create]
set chained_spares {}
set hops 0
set crossings 0
set tap_crossings 0
set missing_lockups {}
set missing_tap_lockups 0
set wrong_lockups {}
set total_lockups 0
set extra_lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set scan_out_name scan_out\[$chain\]
  set net [$scan_in getNet]
  set position [port_centre $scan_in]
  set parity 0
  set elements {}
  set flops 0
  set lockups 0
  set launch ""
  set latch ""
  set end ""
  while {1} {
    dict set chain_nets [$net getName] $chain
    set found [successors $net]
    if {[llength $found] != 1} {
      lappend broken "chain $chain after [expr {[llength $elements] ? [lindex $elements end 3] : [$scan_in getName]}]: [llength $found] next elements"
      break
    }
    lassign [lindex $found 0] kind object invert path
    foreach step $path {
      lassign $step buffer inverting output
      dict set chain_nets [$output getName] $chain
      set parity [expr {$parity ^ $inverting}]
      lappend elements [list - [expr {$inverting ? "inverter" : "buffer"}] $buffer [$buffer getName] $inverting $parity -]
    }
    if {$kind eq "port"} {
      set end $object
      set hop [expr {abs([lindex $position 0] - [lindex [port_centre [$block findBTerm $object]] 0]) + abs([lindex $position 1] - [lindex [port_centre [$block findBTerm $object]] 1])}]
      set worst_hop [expr {max($worst_hop, $hop)}]
      if {$hop > $hop_limit} { lappend long_hops [format "chain %d to %s %.1f um" $chain $object $hop] }
      break
    }
    set inst $object
    set name [$inst getName]
    set here [centre $inst]
    set hop [expr {abs([lindex $position 0] - [lindex $here 0]) + abs([lindex $position 1] - [lindex $here 1])}]
    set worst_hop [expr {max($worst_hop, $hop)}]
    if {$hop > $hop_limit} { lappend long_hops [format "chain %d at %s %.1f um" $chain $name $hop] }
    set position $here
    set group [element_group $inst]

    if {$kind eq "lockup"} {
      incr lockups
      if {$latch ne ""} { lappend wrong_lockups "$name follows another latch" }
      set latch [list $name $group]
      lappend elements [list - lockup $inst $name 0 $parity $group]
      set net [[$inst findITerm Q] getNet]
      continue
    }

    if {[string match spare_* $name]} {
      lappend chained_spares "$name in chain $chain"
    } elseif {[dict get $scan_flops $name] ne ""} {
      lappend repeated "$name in chains [dict get $scan_flops $name] and $chain"
      break
    } else {
      dict set scan_flops $name $chain
    }

    # Hop judgement
    # A hop between clock groups needs exactly one latch, clocked from the launch group.
    if {$launch ne ""} {
      incr hops
      lassign $launch launch_name launch_group
      if {$launch_group ne $group} {
        incr crossings
        set between_taps [expr {[region_tap $launch_group] && [region_tap $group]}]
        incr tap_crossings $between_taps
        if {$latch eq ""} {
          lappend missing_lockups "$launch_name ($launch_group) to $name ($group)"
          puts "Crossing without a latch: [lindex $missing_lockups end]"
          incr missing_tap_lockups $between_taps
        } elseif {[lindex $latch 1] ne $launch_group} {
          lappend wrong_lockups "[lindex $latch 0] clocked by [lindex $latch 1], launch from $launch_group"
          puts "Latch on the wrong clock: [lindex $wrong_lockups end]"
        }
      } elseif {$latch ne ""} {
        incr extra_lockups
      }
    }
    set parity [expr {$parity ^ 1}]
    lappend elements [list $flops flop $inst $name 1 $parity $group]
    incr flops
    set launch [list $name $group]
    set latch ""
    set net [[$inst findITerm QN] getNet]
  }

  if {$end ne "" && $end ne $scan_out_name} { lappend broken "chain $chain ends at $end" }
  lappend lengths $flops
  incr total_lockups $lockups
  puts $chain_file "chain $chain in [$scan_in getName] out $end length $flops lockups $lockups inversion $parity"
  foreach element $elements {
    lassign $element step kind inst name inverts element_parity group
    lassign [centre $inst] x y
    puts $chain_file [format "element %d %s %s %s %s %s %d %d %.3f %.3f" $chain $step $kind $name \
      [[$inst getMaster] getName] $group $inverts $element_parity $x $y]
  }
}
close $chain_file

# Spare flops
foreach inst $spare_flops {
  foreach pin {SI QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [dict exists $chain_nets [$net getName]]} {
      lappend chained_spares "[$inst getName] $pin on chain [dict get $chain_nets [$net getName]]"
    }
  }
}

# CHECKS
verdict "chains" [expr {[llength $broken] > 0}] \
  [expr {[llength $broken] ? "[llength $broken] chains broken: [lrange $broken 0 3]" : "$chain_count chains from scan_in to scan_out of the same index"}]

set unchained {}
dict for {name chain} $scan_flops {
  if {$chain eq ""} { lappend unchained $name }
}
verdict "coverage" [expr {[llength $unchained] + [llength $repeated] > 0 || [dict size $scan_flops] == 0}] \
  "[dict size $scan_flops] scan flops, [llength $unchained] on no chain [lrange $unchained 0 2], [llength $repeated] on two [lrange $repeated 0 2]"

verdict "spares" [expr {[llength $chained_spares] > 0}] \
  "[llength $spare_flops] spare flops, [llength $chained_spares] touching a chain [lrange $chained_spares 0 2]"

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
verdict "balance" [expr {$shortest == 0 || $longest - $shortest > $balance_limit * $shortest}] \
  "lengths $shortest to $longest, limit [expr {$balance_limit * 100}]% of the shortest"

verdict "hops" [expr {[llength $long_hops] > 0}] \
  [format "worst %.1f um, %d over %.0f um %s" $worst_hop [llength $long_hops] $hop_limit [lrange $long_hops 0 3]]

set port_note [expr {$labelled == 0 && [dict get $group_counts port] ? ", so the cells on a clock port are one group" : ""}]
verdict "clock groups" [expr {[llength $disagreements] + [llength $unlabelled] > 0}] \
  "[dict get $group_counts gate] chain cells on clock gates, [dict get $group_counts tap] on region taps, [dict get $group_counts port] on a clock port, [dict get $group_counts property] on the port grouped by property, [dict get $group_counts other] behind other cells, $labelled clock_group properties$port_note, [llength $disagreements] disagreeing with the tree [lrange $disagreements 0 2], [llength $unlabelled] on the port without one [lrange $unlabelled 0 2]"

verdict "lockups" [expr {[llength $missing_lockups] + [llength $wrong_lockups] > 0}] \
  "$hops hops, $crossings between clock groups ($tap_crossings between region taps), $total_lockups latches, $extra_lockups inside one clock group, [llength $missing_lockups] crossings without a latch ($missing_tap_lockups between region taps) [lrange $missing_lockups 0 2], [llength $wrong_lockups] on the wrong clock [lrange $wrong_lockups 0 2]"

puts "Chain definition: $::env(CHAIN_FILE)"
if {$failures} {
  puts "SCAN CHAIN CHECK FAILED: $failures checks"
  exit 1
}
puts "SCAN CHAIN CHECK PASSED"
