# SCAN FAULT
# A copy of a stitched database with one stitching fault, which the chain check must reject.
read_db $::env(CHAIN_ODB)
set block [ord::get_db_block]

switch $::env(CHAIN_FAULT) {
  swap {
    # SI nets of two flops far apart in name order
    set flops {}
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops [$inst getName] }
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
    set latches {}
    foreach inst [$block getInsts] {
      if {[string match DLL* [[$inst getMaster] getName]]} { lappend latches [$inst getName] }
    }
    set latch [$block findInst [lindex [lsort -dictionary $latches] 0]]
    set input [[$latch findITerm D] getNet]
    set output [[$latch findITerm Q] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $latch
    puts "Bypassed the lockup latch [lindex [lsort -dictionary $latches] 0]"
  }
  default {
    puts "Unknown CHAIN_FAULT $::env(CHAIN_FAULT), expected swap or lockup"
    exit 1
  }
}
write_db $::env(FAULT_ODB)
