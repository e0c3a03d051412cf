# CLOCK GATING
# ORFS's synthesis script has no hook between generic synthesis and flop mapping, so this script
# defines dfflibmap as a procedure and then runs the stock script. Its 'yosys -import' skips a
# command name that already exists, which leaves the procedure in place.
proc dfflibmap {args} {
  # Exclusions
  # clockgate works on whole modules only, so the flops that must not be gated lose their enable
  # here and get the same hold multiplexer as before. The TAP must keep its state while the chains
  # shift, and the synchronizer stages must see every clock edge.
  dffunmap -ce-only c:u_tap.* c:*_sync.*

  # Candidate groups
  # A group is every flop with one clock and one enable. clockgate leaves out flops whose
  # synchronous reset overrides the enable, so those are not counted.
  set groups [dict create]
  set flop ""
  foreach line [split [tee -q -s result.string dump t:\$_DFFE_* t:\$_SDFFCE_*] "\n"] {
    if {[regexp {^\s*cell (\S+) } $line -> type]} {
      set flop $type
      set clock ""
    }
    regexp {^\s*connect \\C (.+)$} $line -> clock
    if {[regexp {^\s*connect \\E (.+)$} $line -> enable]} {
      dict incr groups [list $clock $enable [string index $flop end-1]]
    }
  }
  set sizes [lsort -integer -decreasing [dict values $groups]]
  set bins {1 2 8 32 128 512 2048}
  foreach low $bins high [concat [lrange $bins 1 end] 1000000] {
    set count 0
    set flops 0
    foreach size $sizes {
      if {$size >= $low && $size < $high} {
        incr count
        incr flops $size
      }
    }
    puts "Clock-gate candidates of $low to [expr {$high - 1}] flops: $count groups, $flops flops"
  }
  puts "Clock-gate candidates: [llength $sizes] groups, [tcl::mathop::+ 0 {*}$sizes] flops, sizes $sizes"

  clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

  # Names
  # Each inserted gate is named clock_gate_N in order of size, so the chain and tree reports can
  # name it.
  set gates {}
  foreach gate [split [string trim [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_L c:u_gate_* %d]] "\n"] {
    set flops [llength [split [string trim [tee -q -s result.string select -list $gate %co2:+\[GCLK,C\] t:\$_*DFF* %i]] "\n"]]
    set enable [string trim [tee -q -s result.string select -list $gate %ci1:+\[ENA\] w:* %i]]
    set clock [string trim [tee -q -s result.string select -list $gate %ci1:+\[CLK\] w:* %i]]
    lappend gates [list [lindex [split $gate /] 1] $flops $enable $clock]
  }
  yosys cd $::env(DESIGN_NAME)
  set index 0
  foreach gate [lsort -integer -decreasing -index 1 $gates] {
    lassign $gate name flops enable clock
    renames $name clock_gate_$index
    puts "clock_gate_$index: $flops flops, enable [lindex [split $enable /] 1], clock [lindex [split $clock /] 1]"
    incr index
  }
  yosys cd ..
  puts "Clock gates inserted: $index"
  set enabled [llength [split [string trim [tee -q -s result.string select -list t:\$_DFFE_* t:\$_SDFFE_* t:\$_SDFFCE_*]] "\n"]]
  puts "Flops with an enable left ungated: $enabled"

  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
