set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

# SESSION AS SIGN-OFF OPENS IT
# Sign-off times each mode and corner in a session of its own, reads the parasitics ahead of the
# constraints and counts every port budget from the register nearest the mean clock arrival at
# that one corner. The same steps here give the register that sign-off takes.
switch $corner {
  SS { set libs $::env(SLOW_LIB_FILES) }
  TT { set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  FF { set libs $::env(FAST_LIB_FILES) }
  default { error "no corner $corner" }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source [file join $::env(CONSTRAINTS_DIR) dogpf_$mode.sdc]

# CHOSEN REGISTERS
# The record is written only once both clocks are resolved, so that a failed session leaves none.
set lines {}
foreach clock {clk tck} {
  set chosen [array names ::clock_arrival::chosen $clock,*]
  if {[llength $chosen] != 1} {
    error "at_mean_arrival chose [llength $chosen] registers for $clock in $mode at $corner"
  }
  set name [string range [lindex $chosen 0] [string length $clock,] end]
  set pin $::clock_arrival::chosen([lindex $chosen 0])
  set mean [mean_clock_arrival $clock]
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
  set offset [expr {[sta::time_sta_ui [lindex $arrival 1]] - $mean}]
  lappend lines [list $clock $name]
  puts [format "Reference %s %s %s: %s, %+.4f ps from the mean arrival %.1f ps" $mode $corner $clock $name $offset $mean]
}
set file [open $::env(VIEWS_REFERENCES) w]
puts $file [join $lines \n]
close $file
