source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance. They take M7's 0.4 ohm a square, as sign-off does.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# GRID REBUILD
# With IR_REBUILD_GRID set, the supply wiring and bump pins of the database are replaced by those of
# flow/pdn.tcl and flow/bumps.tcl, so that a grid change can be judged on an existing placement.
set block [ord::get_db_block]
if {[info exists ::env(IR_REBUILD_GRID)] && $::env(IR_REBUILD_GRID)} {
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    foreach bterm [$net getBTerms] { odb::dbBTerm_destroy $bterm }
  }
  source $::env(PDN_TCL)
  pdngen
  source $::env(POST_PDN_TCL)
}

# CLOCK TREE
# Before the tree is built, each clock gate drives its whole gated clock, so that clock's power
# would flow through one row. A trial tree, legalized but not saved, puts it where the tree's
# buffers will stand.
clock_tree_synthesis -sink_clustering_enable -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L
set_propagated_clock [all_clocks]
detailed_placement
global_connect

# POWER
# Cell power is estimated at the slow corner with every net toggling in 15% of the cycles, which
# stands in for the full-rate stream until the workload's activity is available. The RAMs carry
# the specification's figures.
estimate_parasitics -placement
set_power_activity -global -activity 0.15
set ram_power {fakeram_256x128 0.004 fakeram_256x64 0.0025}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $ram_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $ram_power $master]
  }
}

report_power -corner slow

# FEED POINTS
# Sign-off feeds each bump pin at one point, its centre, as scripts/power_sources.tcl writes them.
# Each pin becomes plain strap metal here, and a square of strap width at its centre becomes the
# pin. Fed along its whole length, the pin hid the strap between the feed point and the nearest
# via, and run route1 read 2.27% and 2.11% here against 3.01% and 4.67% at sign-off.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  set points {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      set half [expr {([$box xMax] - [$box xMin]) / 2}]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend points [list $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach point $points { odb::dbBox_create $bpin {*}$point }
  $bpin setPlacementStatus FIRM
  utl::report "Feed points: $net_name has [llength $points]"
}

# STATIC DROP
# Sign-off read 0.81 times this estimate on VDD and 1.04 times on VSS (run route1), so the estimate
# is held to 2.3% for the 2.4% limit.
set supply [expr {double($::env(WC_VOLTAGE))}]
set limit 2.3
set failed 0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  utl::teeStringBegin
  analyze_power_grid -net $net -corner slow -voltage_file $::env(REPORTS_DIR)/ir_$net.csv
  set report [utl::teeStringEnd]
  if {![regexp {Worstcase IR drop:\s+([-0-9.eE+]+)\s*V} $report -> drop]} {
    puts "FAIL  $net: no worst-case drop in the analysis report"
    set failed 1
    continue
  }
  set percent [expr {100.0 * abs($drop) / $supply}]
  set failed [expr {$failed || $percent > $limit}]
  puts [format "%s  %s: %.2f mV, %.2f%% of %.2f V against %.1f%%" \
    [expr {$percent > $limit ? "FAIL" : "PASS"}] $net [expr {1000.0 * abs($drop)}] $percent $supply $limit]
}
exit $failed
