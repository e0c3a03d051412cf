source [file join [file dirname [info script]] verdict.tcl]
set mode $::env(VIEWS_MODE)
set constraints $::env(VIEWS_CONSTRAINTS)

proc read_text {path} { set file [open $path]; try { return [read $file] } finally { close $file } }

# FLOW-ONLY COMMANDS
# No command of the flow's own SDC may appear in a hand-off file, apart from what it shares by
# sourcing the clock and port files.
set flow_commands {}
foreach line [split [read_text $::env(VIEWS_FLOW_SDC)] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [regexp {^(source|set clk_period) } $line]} continue
  lappend flow_commands $line
}
set found {}
foreach path [glob -directory $constraints *.sdc] {
  set text [read_text $path]
  foreach command $flow_commands {
    if {[string first $command $text] >= 0} { lappend found "[file tail $path]: $command" }
  }
  if {[string match *dogpf_flow.sdc* $text]} { lappend found "[file tail $path] names dogpf_flow.sdc" }
}
verdict "flow-only" [expr {[llength $flow_commands] == 0 || [llength $found] > 0}] \
  "[llength $flow_commands] commands of the flow SDC, [llength $found] in the hand-off files [lrange $found 0 2]"

# NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design dogpf
set cells [llength [get_cells *]]
verdict "netlist" [expr {$cells == 0}] "dogpf.v links with $cells instances and [llength [get_ports *]] ports"

# MODE CONSTRAINTS
# The clocks stay ideal here, so the port budgets count from the clock edge rather than from a
# register picked at the mean arrival. Every object named must exist in the routed netlist.
utl::teeStringBegin
set status [catch {source [file join $constraints dogpf_$mode.sdc]} message]
set log [utl::teeStringEnd]
set warnings [regexp -all -line {^\[(WARNING|ERROR) } $log]
verdict "read" [expr {$status != 0 || $warnings > 0}] \
  "dogpf_$mode.sdc sourced with [expr {$status ? "an error: $message" : "no error"}] and $warnings warnings"

set clock_text [join [lmap clock [all_clocks] {format "%s %.0f ps" [get_name $clock] [get_property $clock period]}] ", "]
verdict "clocks" [expr {[llength [all_clocks]] != 2}] $clock_text

set cases [regexp -all -line {^set_case_analysis} [read_text [file join $constraints dogpf_$mode.sdc]]]
puts "NOTE  $mode: $cases case analysis settings in the mode file"

if {$failures} {
  puts "VIEWS SDC FAILED: $mode, $failures checks"
  exit 1
}
puts "VIEWS SDC PASSED: $mode"
