# FUNCTIONAL ECO DR50 ON THE GLOBALLY ROUTED BLOCK OF RTL aa05283
# Changes the globally routed database of run r13 (commit 0be660e, RTL aa05283) to the TAP request
# handshake of design review DR50, which keeps the clk side's record of the handshake through the
# clk-domain reset:
#   request synchronizer, both stages  D = d & ~rst              becomes  D = d
#   seen flag (tap_acknowledge)        D = sync & ~rst           becomes  D = sync & (seen | ~rst)
# The netlist of r13 makes the first stage's D with AND2(A = request, B = ~rst), the second stage's
# with NOR2(A = ~stage1, B = rst) behind a hold buffer, and the seen flag's with AND2(A = sync,
# B = ~rst). Each gate of a stage takes its data net on both inputs, so the AND2 passes the request
# and the NOR2 inverts ~stage1. The seen flag's AND2 gives way to an OA21x2 at its place,
# (A1 = seen, A2 = ~rst) & (B = sync), with seen from the inverter that already drives the
# acknowledge to the TAP. The three registers take the names that synthesis of the new RTL gives
# them (ECO_SYNTH_NETLIST), so that sign-off's equivalence pairs them, in the database and in the
# flow's constraints (ECO_INPUT_SDC to ECO_OUTPUT_SDC).
# The legalizer places the OA21x2 with every other cell locked, and the global router gives the
# changed nets guides of their own; every other net keeps the guides of r13's global route. The
# route stage then routes the block from these guides as in any build.
# Every connection is checked before it changes, so the script stops on any other database,
# including its own output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
define_corners typical
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] { read_liberty -corner typical $lib }
read_db $::env(ECO_INPUT_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
read_sdc $::env(ECO_INPUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

proc fail {message} { utl::error FLW 960 "ECO DR50: $message" }

proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { fail "no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "[$inst getName]/$pin is not connected" }
  return [$iterm getNet]
}

# The single driver of a net, which must be an instance of the given master pattern.
proc driver_of {net pattern} {
  set found {}
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { lappend found [$iterm getInst] } }
  if {[llength $found] != 1 || [llength [$net getBTerms]] != 0} {
    fail "net [$net getName] has [llength $found] instance drivers and [llength [$net getBTerms]] ports"
  }
  set inst [lindex $found 0]
  if {![string match $pattern [[$inst getMaster] getName]]} {
    fail "net [$net getName] is driven by [$inst getName], a [[$inst getMaster] getName], not $pattern"
  }
  return $inst
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    fail "[$inst getName] is a [[$inst getMaster] getName], not $pattern"
  }
}

# REGISTER NAMES OF THE NEW SYNTHESIS
set in [open $::env(ECO_SYNTH_NETLIST)]
set netlist [read $in]
close $in
proc synth_name {base} {
  set quoted [string map [list . {\.} \[ {\[} \] {\]} \$ {\$}] $base]
  set pattern "\\\\${quoted}\\\$\[A-Za-z0-9_\]+"
  set names [lsort -unique [regexp -all -inline -- $pattern $::netlist]]
  if {[llength $names] != 1} { fail "synthesis names [llength $names] registers for $base: $names" }
  return [string range [lindex $names 0] 1 end]
}
set new_stage1 [synth_name u_mbist.u_request_sync.stage1]
set new_q      [synth_name u_mbist.u_request_sync.q]
set new_seen   [synth_name u_mbist.tap_acknowledge]

# THE DATABASE AS r13 LEFT IT
set stage1 [inst_of {u_mbist.u_request_sync.stage1$_SDFF_PP0_}]
set q      [inst_of {u_mbist.u_request_sync.q$_SDFF_PP0_}]
set seen   [inst_of {u_mbist.tap_acknowledge$_SDFF_PP0_}]
expect_master $stage1 DFFHQNx*
expect_master $q DFFHQNx*
expect_master $seen SDFHx*

# Stage 1: D from AND2(A = request, B = ~rst).
set stage1_and [driver_of [pin_net $stage1 D] AND2x*]
set request [pin_net $stage1_and A]
set not_rst_1 [pin_net $stage1_and B]

# Stage 2: D from a hold buffer of NOR2(A = ~stage1 through a hold buffer, B = rst).
set q_hold [driver_of [pin_net $q D] BUFx*]
set q_nor [driver_of [pin_net $q_hold A] NOR2x*]
set stage1_n [pin_net $q_nor A]
set rst_high [pin_net $q_nor B]
set stage1_hold [driver_of $stage1_n BUFx*]
if {[pin_net $stage1_hold A] ne [pin_net $stage1 QN]} { fail "the NOR2 of stage 2 does not read stage 1" }

# Seen flag: D from AND2(A = sync, B = ~rst); sync from an inverter of stage 2's QN; seen itself from
# the inverter of the flag's QN that drives the acknowledge.
set seen_and [driver_of [pin_net $seen D] AND2x*]
set sync [pin_net $seen_and A]
set not_rst_2 [pin_net $seen_and B]
set sync_inv [driver_of $sync INVx*]
if {[pin_net $sync_inv A] ne [pin_net $q QN]} { fail "the seen flag's AND2 does not read the synchronizer" }
set seen_net ""
foreach iterm [[pin_net $seen QN] getITerms] {
  set inst [$iterm getInst]
  if {![string match INVx* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} continue
  set out [pin_net $inst Y]
  if {[$out getName] eq "mbist_acknowledge"} { set seen_net $out }
}
if {$seen_net eq ""} { fail "no inverter of the seen flag drives mbist_acknowledge" }

# The two clears of ~rst come from the reset's buffer tree: both ~rst nets and the rst net are
# driven by buffers, and each net is no data net of the handshake.
foreach net [list $not_rst_1 $not_rst_2 $rst_high] { driver_of $net BUFx* }
foreach net [list $not_rst_1 $not_rst_2 $rst_high] {
  if {$net in [list $request $stage1_n $sync $seen_net]} { fail "net [$net getName] is both a reset and a data net" }
}
utl::report "ECO DR50: r13's handshake found: [$stage1_and getName] (AND2), [$q_nor getName] (NOR2), [$seen_and getName] (AND2)"

# CHANGES
# The global router records the changes in its own data from here on.
global_route -start_incremental

# Both synchronizer stages lose their clear.
set iterm [$stage1_and findITerm B]
$iterm disconnect
$iterm connect $request
set iterm [$q_nor findITerm B]
$iterm disconnect
$iterm connect $stage1_n

# The seen flag's D: OA21x2 (A1 | A2) & B, at the AND2's place.
set master [$db findMaster OA21x2_ASAP7_75t_R]
if {$master eq "NULL"} { fail "no master OA21x2_ASAP7_75t_R" }
lassign [$seen_and getLocation] and_x and_y
set orient [$seen_and getOrient]
set seen_d [pin_net $seen_and Y]
set old_and [$seen_and getName]
odb::dbInst_destroy $seen_and
set seen_next [odb::dbInst_create $block $master eco_dr50_seen_next]
if {$seen_next eq "NULL"} { fail "the OA21x2 could not be made" }
[$seen_next findITerm A1] connect $seen_net
[$seen_next findITerm A2] connect $not_rst_2
[$seen_next findITerm B] connect $sync
[$seen_next findITerm Y] connect $seen_d
foreach iterm [$seen_next getITerms] {
  set sig [[$iterm getMTerm] getSigType]
  if {$sig eq "POWER"} { $iterm connect [$block findNet VDD] }
  if {$sig eq "GROUND"} { $iterm connect [$block findNet VSS] }
}
$seen_next setOrient $orient
$seen_next setLocation $and_x $and_y
$seen_next setPlacementStatus PLACED

# Registers take the new synthesis's names.
foreach {inst name} [list $stage1 $new_stage1 $q $new_q $seen $new_seen] {
  set old [$inst getName]
  if {$old ne $name} {
    if {[$block findInst $name] ne "NULL"} { fail "an instance $name is already there" }
    if {![$inst rename $name]} { fail "$old could not be renamed $name" }
  }
  utl::report "ECO DR50: register $old is $name"
}

# Every other cell is locked while the legalizer places the OA21x2, and placed again after.
set status {}
foreach inst [$block getInsts] {
  if {$inst eq $seen_next} continue
  if {[$inst getPlacementStatus] eq "PLACED"} { lappend status $inst; $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst $status { $inst setPlacementStatus PLACED }
lassign [$seen_next getLocation] x y
set dbu [$block getDbUnitsPerMicron]
utl::report [format "ECO DR50: %s replaces %s, placed at (%.3f, %.3f), %.3f um from the AND2's place" \
  [$seen_next getName] $old_and [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
  [expr {(abs($x - $and_x) + abs($y - $and_y)) / double($dbu)}]]
check_placement -verbose

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_dr50.rpt

# CHECKS AFTER THE CHANGE
if {[pin_net $stage1_and A] ne $request || [pin_net $stage1_and B] ne $request} { fail "stage 1's AND2 is not on the request alone" }
if {[pin_net $q_nor A] ne $stage1_n || [pin_net $q_nor B] ne $stage1_n} { fail "stage 2's NOR2 is not on ~stage1 alone" }
if {[pin_net $seen D] ne $seen_d || [pin_net $seen_next Y] ne $seen_d} { fail "the seen flag's D is not the OA21x2's output" }
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} { incr unguided }
}
if {$unguided > 0} { fail "$unguided nets have no route guides" }
foreach net [list $request $stage1_n $seen_net $not_rst_1 $not_rst_2 $rst_high $sync $seen_d] {
  utl::report "ECO DR50: net [$net getName]: [llength [$net getITerms]] pins, [llength [$net getGuides]] guides"
}
# The flow's constraints of the global route name the seen flag's scan input (the scan-enable
# multicycle), so they take the new names too.
set in [open $::env(ECO_INPUT_SDC)]
set sdc [read $in]
close $in
set names [list {u_mbist.u_request_sync.stage1$_SDFF_PP0_} $new_stage1 {u_mbist.u_request_sync.q$_SDFF_PP0_} $new_q \
  {u_mbist.tap_acknowledge$_SDFF_PP0_} $new_seen]
set renamed_sdc 0
foreach {old new} $names {
  set count [llength [regexp -all -inline -- [string map [list . {\.} \$ {\$}] $old] $sdc]]
  incr renamed_sdc $count
  set sdc [string map [list $old $new] $sdc]
}
if {$renamed_sdc == 0} { fail "the flow's constraints name none of the three registers" }
set out [open $::env(ECO_OUTPUT_SDC) w]
puts -nonewline $out $sdc
close $out
utl::report "ECO DR50: $renamed_sdc names changed in the flow's constraints"
utl::report "ECO DR50: applied"
orfs_write_db $::env(ECO_OUTPUT_ODB)
