# HOLD LOSS
# Writes the fast-corner hold slack of every endpoint under HOLD_LIMIT ps in func mode, from placement
# estimates (clock-tree stage) or from a SPEF (routed stage), so that the two can be compared.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(HOLD_SPEF)]} {
  read_spef -corner fast $::env(HOLD_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set paths [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $::env(HOLD_LIMIT) -corner fast]
set out [open $::env(HOLD_OUT) w]
foreach path $paths {
  puts $out "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
}
close $out
utl::report "Hold endpoints under $::env(HOLD_LIMIT) ps: [llength $paths]"
