source [file join [file dirname [info script]] verdict.tcl]

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# CONSTRAINTS
# The flow's own constraints are read into the placed design. OpenSTA only warns about a name that
# matches nothing, so its messages are searched. The mode constraints are judged by sign-off's
# early run.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set unmatched [regexp -all -line {not found} [utl::teeStringEnd]]
verdict "names" [expr {$unmatched > 0}] "$unmatched names in [file tail $::env(SDC_FILE)] match nothing"

# A spare flop has its clock tied low until an ECO takes it, so its clock pin is taken out of the
# list of unclocked registers while it is on the group's tie net, and nothing else of its is.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report {}
set spare_clocks 0
set unclocked 0
set header ""
foreach line [split [string trim [utl::teeStringEnd]] \n] {
  if {[regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $line]} {
    set unclocked 1
    set header $line
    continue
  }
  if {[regexp {^\S} $line]} { set unclocked 0 }
  if {$unclocked && [regexp {^\s+(spare_\d+_\d+)_flop/CLK$} $line -> group]} {
    set clock [[[$block findInst ${group}_flop] findITerm CLK] getNet]
    if {$clock ne "NULL" && [$clock getName] eq "${group}_low"} {
      incr spare_clocks
      continue
    }
  }
  if {$unclocked && $header ne ""} {
    lappend report $header
    set header ""
  }
  lappend report $line
}
set report [string trim [join $report \n]]
verdict "endpoints" [expr {$report ne ""}] [expr {$report eq "" ? "check_setup is clean but for $spare_clocks spare flop clocks" : [join [lrange [split $report \n] 0 5] "; "]}]

# RAM PLACEMENT
set core [$block getCoreArea]
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend rams $inst }
}
verdict "ram count" [expr {[llength $rams] != 12}] "[llength $rams] RAMs"
foreach ram $rams {
  set box [$ram getBBox]
  set problems {}
  if {[$ram getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "status [$ram getPlacementStatus]" }
  if {[$ram getOrient] ni {R0 MY MX R180}} { lappend problems "orientation [$ram getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  foreach other $rams {
    if {$other eq $ram} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  verdict "legal [$ram getName]" [expr {[llength $problems] > 0}] [expr {[llength $problems] ? [join $problems ", "] : "placed [$ram getOrient] inside the core"}]
}

# SUPPLIES
# Each supply net must hold every supply pin of its kind, and its shapes must form one grid.
set expected {POWER 0 GROUND 0}
set pins_of_master {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $pins_of_master $master]} {
    set kinds {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} { lappend kinds [$mterm getSigType] }
    }
    dict set pins_of_master $master $kinds
  }
  foreach kind [dict get $pins_of_master $master] { dict incr expected $kind }
}
foreach {net kind} {VDD POWER VSS GROUND} {
  set connected [llength [[$block findNet $net] getITerms]]
  verdict "supply pins $net" [expr {$connected != [dict get $expected $kind]}] \
    "$connected of [dict get $expected $kind] $kind pins on $net"
}
foreach net {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net} result] && $result == 1}]
  verdict "grid $net" [expr {!$connected}] [expr {$connected ? "every shape and pin is connected" : $result}]
}

if {$failures} {
  puts "CI FLOW CHECK FAILED: $failures checks"
  exit 1
}
puts "CI FLOW CHECK PASSED"
