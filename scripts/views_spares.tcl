read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# SPARE GROUPS
set kinds {nand nor inv buf mux flop tie}
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+_\d+)_([a-z]+)$} [$inst getName] -> group kind]} continue
  if {$kind ni $kinds} { utl::error FLW 962 "Spare instance [$inst getName] is of no known kind." }
  if {![$inst isPlaced]} { utl::error FLW 963 "Spare instance [$inst getName] is not placed." }
  dict set groups $group $kind $inst
}
if {[dict size $groups] == 0} { utl::error FLW 964 "No spare groups in $::env(VIEWS_ODB)." }

# One line a group, row by row from the south-west corner: the group, the centre of its cells in
# um and its instances.
set lines {}
foreach group [lsort -dictionary [dict keys $groups]] {
  set names {}
  set boxes {}
  foreach kind $kinds {
    if {![dict exists $groups $group $kind]} { utl::error FLW 965 "Spare group $group has no $kind." }
    set inst [dict get $groups $group $kind]
    lappend names [$inst getName]
    lappend boxes [$inst getBBox]
  }
  set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lappend lines [format "%s %.3f %.3f %s" $group [expr {($left + $right) / 2.0 / $micron}] \
    [expr {($bottom + $top) / 2.0 / $micron}] [join $names " "]]
}

file mkdir $::env(VIEWS_DIR)
set file [open $::env(VIEWS_DIR)/dogpf.spares w]
puts $file [join $lines \n]
close $file
puts "VIEWS SPARES WRITTEN: [llength $lines] groups in $::env(VIEWS_DIR)/dogpf.spares"
