source [file join [file dirname [info script]] verdict.tcl]
set library_path $::env(VIEWS_LIBERTY)
set mode $::env(VIEWS_MODE)
set scratch $::env(VIEWS_SCRATCH)
file mkdir $scratch

proc read_text {path} { set file [open $path]; try { return [read $file] } finally { close $file } }

# BLACK BOX
# The block enters a netlist of its own as one instance of its abstract and its model, with every
# port wired straight to a port of the wrapper.
read_liberty $library_path
set library_text [read_text $library_path]
set declarations {}
foreach line [split [read_text $::env(VIEWS_NETLIST)] \n] {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*);} $line -> direction range port]} {
    lappend declarations [list $direction [string trim $range] $port]
  }
  if {[regexp {^\s*endmodule} $line]} break
}
set ports [lmap declaration $declarations {lindex $declaration 2}]
set wrapper [file join $scratch dogpf_black_box.v]
set file [open $wrapper w]
puts $file "module dogpf_black_box ([join $ports {, }]);"
foreach declaration $declarations {
  lassign $declaration direction range port
  puts $file "  $direction $range $port;"
}
puts $file "  dogpf u_dogpf ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $file "endmodule"
close $file
read_lef $::env(TECH_LEF)
read_lef [file join [file dirname $::env(VIEWS_NETLIST)] dogpf.lef]
read_verilog $wrapper
link_design dogpf_black_box

# PINS AND ARCS
set cell [lindex [get_lib_cells */dogpf] 0]
set bits [llength [get_pins u_dogpf/*]]
set port_bits [llength [get_ports *]]
verdict "pins" [expr {$bits == 0 || $bits != $port_bits}] "$bits signal pins on the model, $port_bits ports on the netlist"

set roles [dict create]
foreach arc_set [$cell timing_arc_sets] {
  dict incr roles [$arc_set role]
}
set counts [join [lmap role [lsort [dict keys $roles]] {format "%s %d" $role [dict get $roles $role]}] ", "]
set missing {}
foreach role {setup hold "Reg Clk to Q"} {
  if {![dict exists $roles $role]} { lappend missing $role }
}
verdict "arcs" [expr {[llength $missing] > 0}] "$counts[expr {[llength $missing] ? "; none of: [join $missing {, }]" : ""}]"

# CLOCK INSERTION
set insertion {}
set start [string first {pin("clk")} $library_text]
set clock_text [string range $library_text $start [string first {pin(} $library_text [expr {$start + 1}]]]
foreach bound {min max} {
  set pattern "${bound}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\""
  if {$start >= 0 && [regexp $pattern $clock_text -> value]} {
    lappend insertion $value
  }
}
set has_mean [regexp {from the clk pin ([0-9.]+) ps, from tap_tck ([0-9.]+) ps} $library_text -> clk_mean tck_mean]
if {$has_mean && [llength $insertion] == 2} {
  verdict "insertion" 0 [format "clk rise %.1f to %.1f ps, mean %.1f ps; tap_tck mean %.1f ps" {*}$insertion $clk_mean $tck_mean]
} else {
  verdict "insertion" 1 "no clock tree paths or mean arrival for clk"
}
if {!$has_mean} {
  puts "VIEWS LIBERTY FAILED: $failures checks"
  exit 1
}

# PORT BUDGETS
# The budgets of the port constraints count from the block's mean register clock arrival. At the
# SoC the registers that face the block are clocked at that arrival, so they get virtual clocks
# with the mean as latency, while the model's clock pins see the ideal edge. The driving cell is
# left out, and the budgets count from the virtual clocks instead of the mode file's reference
# registers, which the wrapper does not hold.
set clocks_text [read_text [file join $::env(VIEWS_CONSTRAINTS) dogpf_clocks.sdc]]
set mode_text [read_text [file join $::env(VIEWS_CONSTRAINTS) dogpf_$mode.sdc]]
if {![regexp -line {^set clk_period ([0-9.]+)} $mode_text -> clk_period]
    || ![regexp {create_clock -name tck -period ([0-9.]+)} $clocks_text -> tck_period]
    || ![regexp {set_clock_uncertainty -setup ([0-9.]+)} $clocks_text -> setup_uncertainty]
    || ![regexp {set_clock_uncertainty -hold ([0-9.]+)} $clocks_text -> hold_uncertainty]} {
  verdict "constraints" 1 "periods or uncertainty not found in the $mode constraints"
  puts "VIEWS LIBERTY FAILED: $failures checks"
  exit 1
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tap_tck]
create_clock -name clk_registers -period $clk_period
create_clock -name tck_registers -period $tck_period
set_clock_latency $clk_mean [get_clocks clk_registers]
set_clock_latency $tck_mean [get_clocks tck_registers]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set_clock_groups -asynchronous -group {clk clk_registers} -group {tck tck_registers}
set_propagated_clock [get_clocks {clk tck}]
set clk_edge [list -clock clk_registers]
set tck_edge [list -clock tck_registers]
set ports_text [read_text [file join $::env(VIEWS_CONSTRAINTS) dogpf_ports.sdc]]
set dropped [regsub -all -line {^set_driving_cell .*$} $ports_text {} ports_text]
set edges [regexp -all {\{\*\}\$(clk|tck)_edge} $ports_text]
set budgets [file join $scratch dogpf_ports_black_box.sdc]
set file [open $budgets w]
puts -nonewline $file $ports_text
close $file
source $budgets
verdict "budgets" [expr {$dropped != 1 || $edges == 0}] \
  "port constraints read with the driving cell left out and $edges delays counted from the virtual clocks"

set groups [list \
  "west stream in" {in_valid in_data[*]} \
  "east readies in" {rs_ready oc_ready} \
  "AHB-Lite in" {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready} \
  "scan in" {scan_en scan_in[*]} \
  "TAP in" {tap_tms tap_tdi} \
  "west ready out" {in_ready} \
  "east streams out" {rs_valid rs_data[*] oc_valid oc_data[*]} \
  "AHB-Lite out" {ahb_hrdata[*] ahb_hreadyout ahb_hresp} \
  "scan out" {scan_out[*]} \
  "TAP out" {tap_tdo}]
foreach {label names} $groups {
  set objects [get_ports $names]
  set direction [get_property [lindex $objects 0] direction]
  set slacks {}
  foreach side {max min} {
    if {$direction eq "input"} {
      set path [find_timing_paths -from $objects -path_delay $side -group_path_count 1]
    } else {
      set path [find_timing_paths -to $objects -path_delay $side -group_path_count 1]
    }
    if {[llength $path] == 0} {
      lappend slacks "untimed"
    } else {
      set path [lindex $path 0]
      lappend slacks [format "%.1f ps at %s" [get_property $path slack] [get_full_name [[$path vertex] pin]]]
    }
  }
  puts [format "BUDGET %-18s setup %s, hold %s" $label {*}$slacks]
}

# SAMPLE ARCS
report_checks -from [get_ports {in_data[5]}] -path_delay min_max -digits 1
report_checks -to [get_ports {rs_data[0]}] -path_delay min_max -digits 1
report_checks -to [get_ports {ahb_hrdata[16]}] -path_delay max -digits 1

if {$failures} {
  puts "VIEWS LIBERTY FAILED: $failures checks"
  exit 1
}
puts "VIEWS LIBERTY PASSED: [file tail $library_path]"
