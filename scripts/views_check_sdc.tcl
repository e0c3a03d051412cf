source [file join [file dirname [info script]] verdict.tcl]
set mode $::env(VIEWS_MODE)
set constraints [file normalize $::env(VIEWS_CONSTRAINTS)]
set scratch $::env(VIEWS_SCRATCH)
file mkdir $scratch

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

# STAND-ALONE FILES
# The SoC has no sign-off installation, so a hand-off file may source only the files beside it and
# may name no other file.
set siblings [lmap path [glob -directory $constraints *.sdc] {file tail $path}]
set sibling_source {^\[file join \[file dirname \[info script\]\] ([A-Za-z0-9_.]+)\]$}
set outside {}
foreach path [lsort [glob -directory $constraints *.sdc]] {
  set number 0
  foreach line [split [read_text $path] \n] {
    incr number
    set place "[file tail $path]:$number"
    if {[regexp {/opt/signoff|sdc\.tcl|at_mean_arrival|mean_clock_arrival} $line word]} {
      lappend outside "$place names $word"
    } elseif {[string match "#*" [string trim $line]]} {
      continue
    } elseif {[regexp {(?:^|[\s\[\{;])(source|read_sdc|include)\s+(.*?)\s*$} $line -> command argument]} {
      if {![regexp $sibling_source $argument -> name] || $name ni $siblings} {
        lappend outside "$place: $command $argument"
      }
    } elseif {[regexp {(?:^|[\s\[\{"])((?:/|~|\.\./)\S*)} $line -> name]} {
      lappend outside "$place names $name"
    }
  }
}
verdict "stand-alone" [expr {[llength $siblings] == 0 || [llength $outside] > 0}] \
  "[llength $siblings] files, [llength $outside] lines that source or name anything outside the folder [lrange $outside 0 2]"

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
# The clocks stay ideal here, and every object named must exist in the routed netlist. The session
# has no sign-off helper, and a source of any file outside the folder is refused, so that a call
# left unresolved fails the read.
verdict "helper" [expr {[info commands ::at_mean_arrival] ne "" || [namespace exists ::clock_arrival]}] \
  "the session has [expr {[namespace exists ::clock_arrival] ? "" : "no "}]sign-off helper loaded"
rename ::source ::source_file
proc ::source {args} {
  set path [file normalize [lindex $args end]]
  if {[file dirname $path] ne $::constraints} {
    error "refused to source $path, which is outside $::constraints"
  }
  uplevel 1 [list ::source_file {*}$args]
}
set dogpf_corner $::env(VIEWS_CORNER)
utl::teeStringBegin
set status [catch {source [file join $constraints dogpf_$mode.sdc]} message]
set log [utl::teeStringEnd]
set warnings [regexp -all -line {^\[(WARNING|ERROR) } $log]
verdict "read" [expr {$status != 0 || $warnings > 0}] \
  "dogpf_$mode.sdc sourced at $dogpf_corner with [expr {$status ? "an error: $message" : "no error"}] and $warnings warnings"

# REFERENCE PINS
# Every pin in the mode file's table must be a register clock pin of the netlist, and every port
# delay as the timer holds it must count from one, apart from rst_n, whose delay counts from the
# ideal edge.
set ideal_ports {rst_n}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
set wrong {}
set table {}
if {[info exists reference_pins]} {
  dict for {corner pins} $reference_pins {
    dict for {clock name} $pins {
      set found [get_pins -quiet $name]
      if {[llength $found] != 1 || ![dict exists $clock_pins [get_full_name $found]]} {
        lappend wrong "$corner $clock $name is no register clock pin"
      }
      lappend table "$corner $clock $name"
    }
  }
}
set delays 0
set used {}
if {!$status} {
  set written [file join $scratch dogpf_${mode}_held.sdc]
  write_sdc -no_timestamp $written
  foreach line [split [read_text $written] \n] {
    if {![regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]*)\}\]$} $line -> direction port]} continue
    incr delays
    if {[regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> name]} {
      dict set used $name 1
      if {![dict exists $clock_pins $name]} { lappend wrong "$port counts from $name, no register clock pin" }
    } elseif {$port ni $ideal_ports} {
      lappend wrong "$port has an $direction delay with no reference pin"
    }
  }
}
verdict "references" [expr {[llength $table] == 0 || $delays == 0 || [llength $wrong] > 0}] \
  "[llength $table] pins in the table and $delays port delays checked, [llength $wrong] off a register clock pin [lrange $wrong 0 2]"
puts "NOTE  $mode at $dogpf_corner: port delays count from [join [dict keys $used] {, }]"

set clock_text [join [lmap clock [all_clocks] {format "%s %.0f ps" [get_name $clock] [get_property $clock period]}] ", "]
verdict "clocks" [expr {[llength [all_clocks]] != 2}] $clock_text

set cases [regexp -all -line {^set_case_analysis} [read_text [file join $constraints dogpf_$mode.sdc]]]
puts "NOTE  $mode: $cases case analysis settings in the mode file"

if {$failures} {
  puts "VIEWS SDC FAILED: $mode at $dogpf_corner, $failures checks"
  exit 1
}
puts "VIEWS SDC PASSED: $mode at $dogpf_corner"
