set source_dir $::env(CONSTRAINTS_DIR)
set target_dir [file join $::env(VIEWS_DIR) constraints]
set scratch [file join $::env(VIEWS_DIR) scratch]
set corners $::env(VIEWS_CORNERS)
file mkdir $target_dir

proc read_text {path} { set file [open $path]; try { return [read $file] } finally { close $file } }
proc write_text {path text} { set file [open $path w]; try { puts -nonewline $file $text } finally { close $file } }

# CLOCKS
set clocks_text [read_text [file join $source_dir dogpf_clocks.sdc]]
if {[regexp {source|/opt/|at_mean_arrival} $clocks_text]} {
  error "dogpf_clocks.sdc sources a file or calls the sign-off helper"
}
write_text [file join $target_dir dogpf_clocks.sdc] $clocks_text

# PORTS
# The helper and the two calls that take the reference registers from it are left out, and the
# mode file sets clk_edge and tck_edge instead.
set ports_text [read_text [file join $source_dir dogpf_ports.sdc]]
set edits {
  {^# Budgets count from the mean clock arrival.*$} {# Budgets count from clk_edge and tck_edge, the reference registers that the mode file sets.}
  {^source /opt/signoff/sdc\.tcl\n} {}
  {^set clk_edge \[at_mean_arrival clk\]\n} {}
  {^set tck_edge \[at_mean_arrival tck\]\n} {}
}
foreach {pattern replacement} $edits {
  if {[regsub -line $pattern $ports_text $replacement ports_text] != 1} {
    error "no match for $pattern in dogpf_ports.sdc"
  }
}
if {[regexp {source|/opt/|at_mean_arrival} $ports_text]} {
  error "dogpf_ports.sdc still sources a file or calls the sign-off helper"
}
write_text [file join $target_dir dogpf_ports.sdc] $ports_text

# MODES
foreach mode $::env(VIEWS_MODES) {
  set pins {}
  foreach corner $corners {
    foreach line [split [string trim [read_text [file join $scratch dogpf_${mode}_$corner.references]]] \n] {
      lassign $line clock pin
      dict set pins $corner $clock $pin
    }
  }
  set table {}
  foreach corner $corners {
    if {[dict size [dict get $pins $corner]] != 2} {
      error "$mode at $corner: reference registers for [dict keys [dict get $pins $corner]], not clk and tck"
    }
    lappend table "  $corner \{clk \{[dict get $pins $corner clk]\} tck \{[dict get $pins $corner tck]\}\}"
  }

  set block [string map [list @CORNERS@ [join $corners {, }] @TABLE@ [join $table \n] @ODB@ [file tail $::env(VIEWS_ODB)]] {# REFERENCE REGISTERS
# Port budgets count from the clock pin of the register nearest the mean clock arrival, resolved on
# @ODB@ and its SPEF. Sign-off picks the register at each corner separately, so dogpf_corner must
# be set to one of @CORNERS@ before this file is read.
set reference_pins {
@TABLE@
}
if {![info exists dogpf_corner] || ![dict exists $reference_pins $dogpf_corner]} {
  error "set dogpf_corner to one of [dict keys $reference_pins] before reading [file tail [info script]]"
}
set clk_edge [list -clock clk -reference_pin [get_pins [dict get $reference_pins $dogpf_corner clk]]]
set tck_edge [list -clock tck -reference_pin [get_pins [dict get $reference_pins $dogpf_corner tck]]]

}]
  set mode_text [read_text [file join $source_dir dogpf_$mode.sdc]]
  set ports_line {source [file join [file dirname [info script]] dogpf_ports.sdc]}
  set at [string first $ports_line $mode_text]
  if {$at < 0 || [string first $ports_line $mode_text [expr {$at + 1}]] >= 0} {
    error "dogpf_$mode.sdc does not source dogpf_ports.sdc exactly once"
  }
  set mode_text [string range $mode_text 0 [expr {$at - 1}]]$block[string range $mode_text $at end]
  if {[regexp {/opt/|at_mean_arrival} $mode_text]} {
    error "dogpf_$mode.sdc calls the sign-off helper"
  }
  write_text [file join $target_dir dogpf_$mode.sdc] $mode_text
  utl::report "Views: dogpf_$mode.sdc, [join [lmap corner $corners {format "%s clk %s tck %s" $corner [dict get $pins $corner clk] [dict get $pins $corner tck]}] {; }]"
}
