# SCAN FAULT
# A copy of a stitched database with one stitching fault, which the chain check must reject. The
# line that the check must print for it goes to FAULT_EXPECT.
read_db $::env(CHAIN_ODB)
set block [ord::get_db_block]
set expect "SCAN CHAIN CHECK FAILED"

proc bypass {latch} {
  set input [[$latch findITerm D] getNet]
  set output [[$latch findITerm Q] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $latch
}

set latches {}
foreach inst [$block getInsts] {
  if {[string match DLL* [[$inst getMaster] getName]]} { lappend latches [$inst getName] }
}
set latches [lsort -dictionary $latches]

switch $::env(CHAIN_FAULT) {
  swap {
    # SI nets of two flops far apart in name order
    # The spare flops are dont-touch and on no chain.
    set flops {}
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend flops [$inst getName]
      }
    }
    set flops [lsort -dictionary $flops]
    set first [$block findInst [lindex $flops 0]]
    set second [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]
    set first_net [[$first findITerm SI] getNet]
    set second_net [[$second findITerm SI] getNet]
    [$first findITerm SI] disconnect
    [$second findITerm SI] disconnect
    [$first findITerm SI] connect $second_net
    [$second findITerm SI] connect $first_net
    puts "Swapped the SI nets of [$first getName] and [$second getName]"
  }
  lockup {
    # First lockup latch bypassed
    bypass [$block findInst [lindex $latches 0]]
    puts "Bypassed the lockup latch [lindex $latches 0]"
  }
  branch {
    # One lockup latch between different gates or taps of the built tree, bypassed. A latch between
    # two region taps is taken first, then one with no tap on either side. The groups follow the chain
    # check, so that its line can be expected.
    proc clock_group {inst} {
      set net [[$inst findITerm CLK] getNet]
      while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
          set property [odb::dbStringProperty_find $inst clock_group]
          return [expr {$property eq "NULL" ? [$bterm getName] : [$property getValue]}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        if {[regexp {^clock_tap_r[0-9]+$} [$driver getName]] || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
          return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
      }
      return undriven
    }

    proc launch_flop {net} {
      for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} { return $driver }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return "" }
        set net [[$driver findITerm A] getNet]
      }
      return ""
    }

    proc capture_flop {net} {
      for {set depth 0} {$depth < 16} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
          if {[regexp {^(BUF|INV|CKINV|HB)} $master]} { set next [[$inst findITerm Y] getNet] }
        }
        if {$next eq "" || $next eq "NULL"} { return "" }
        set net $next
      }
      return ""
    }

    set chosen ""
    foreach name $latches {
      set latch [$block findInst $name]
      set launch [launch_flop [[$latch findITerm D] getNet]]
      set capture [capture_flop [[$latch findITerm Q] getNet]]
      if {$launch eq "" || $capture eq ""} continue
      set launch_group [clock_group $launch]
      set capture_group [clock_group $capture]
      if {$launch_group eq $capture_group} continue
      set taps [expr {[regexp {^clock_tap_r[0-9]+$} $launch_group] + [regexp {^clock_tap_r[0-9]+$} $capture_group]}]
      set rank [expr {$taps == 2 ? 0 : $taps == 0 ? 1 : 2}]
      if {$chosen eq "" || $rank < [lindex $chosen 0]} {
        set chosen [list $rank $latch "[$launch getName] ($launch_group) to [$capture getName] ($capture_group)"]
      }
      if {$rank == 0} break
    }
    if {$chosen eq ""} {
      puts "No lockup latch between two clock groups"
      exit 1
    }
    lassign $chosen rank latch hop
    set name [$latch getName]
    bypass $latch
    set expect "Crossing without a latch: $hop"
    puts "Bypassed the lockup latch $name, leaving $hop"
  }
  default {
    puts "Unknown CHAIN_FAULT $::env(CHAIN_FAULT), expected swap, lockup or branch"
    exit 1
  }
}
write_db $::env(FAULT_ODB)

set expect_file [open $::env(FAULT_EXPECT) w]
puts $expect_file $expect
close $expect_file
