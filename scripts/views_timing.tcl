set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set name dogpf_${mode}_$corner

# LIBRARIES OF ONE CORNER
# Each session loads one corner. With both loaded, the fast model took the slow corner's
# clock-to-output and would hide hold misses at the SoC.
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

# PARASITICS
# A driver with no load has no wire, so only loaded nets must carry parasitics (the clock tree's
# dummy loads, the unread AHB-Lite inputs and a few dangling repair buffers have none).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "unread parasitic annotation report"
}
set loaded {}
foreach driver_name [lrange [split [string trim $annotation] \n] 1 end] {
  set driver_name [string trim $driver_name]
  if {[regexp {^Found } $driver_name]} break
  set driver [get_pins -quiet $driver_name]
  if {$driver eq ""} {
    set net [get_nets -quiet $driver_name]
  } else {
    set net [$driver net]
  }
  if {$net eq "" || $net eq "NULL"} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] > 0} { lappend loaded $driver_name }
}
if {[llength $loaded] > 0} {
  error "[file tail $::env(VIEWS_SPEF)] leaves [llength $loaded] loaded nets without parasitics: [lrange $loaded 0 4]"
}
utl::report "Parasitics: every loaded net annotated from [file tail $::env(VIEWS_SPEF)], $unannotated drivers without load"

# CONSTRAINTS
# The model is written from the mode's own constraints less the input driver, because
# write_timing_model adds the clock port's driver to every arc (about 25 ps), which the SoC
# would count again with its own clock buffer.
set constraints [file join $views scratch ${name}_sdc]
file mkdir $constraints
set removed 0
foreach file_name [list dogpf_$mode.sdc dogpf_clocks.sdc dogpf_ports.sdc] {
  set file [open [file join $::env(CONSTRAINTS_DIR) $file_name]]
  set text [read $file]
  close $file
  incr removed [regsub -all -line {^set_driving_cell .*$} $text {} text]
  set file [open [file join $constraints $file_name] w]
  puts -nonewline $file $text
  close $file
}
if {$removed != 1} {
  error "expected one set_driving_cell in the $mode constraints, found $removed"
}
set ::clock_tree_built 1
source [file join $constraints dogpf_$mode.sdc]

# INSERTION
set clk_mean [mean_clock_arrival clk]
set tck_mean [mean_clock_arrival tck]
foreach label [array names ::clock_arrival::chosen] {
  puts "Budget reference $label"
}
puts [format "Mean register clock arrival: clk %.1f ps, tck %.1f ps" $clk_mean $tck_mean]

# MODEL
set path [file join $views $name.lib]
write_timing_model -library_name $name -cell_name dogpf $path

# LIBRARY HEADER AND SUPPLIES
# write_timing_model gives the supplies as plain input pins and the cell area of the logic. The
# model is given its supply pins and the area of its outline instead.
set file [open $path]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} {
  error "no nominal voltage in $path"
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [expr {double([$die dx]) * [$die dy] / $micron / $micron}]
set comment [format {dogpf timing model, mode %s, corner %s, written by scripts/views_timing.tcl from %s and %s. Mean register clock arrival from the clk pin %.1f ps, from tap_tck %.1f ps.} \
  $mode $corner [file tail $::env(VIEWS_ODB)] [file tail $::env(VIEWS_SPEF)] $clk_mean $tck_mean]
set edits [list \
  {comment\s*:\s*"";} "comment : \"$comment\";" \
  {(nom_voltage\s*:\s*[0-9.]+;)} "\\1\n  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);" \
  {area\s*:\s*[0-9.]+\s*\n} [format "area : %.3f;\n" $area] \
  {pin\("VDD"\) \{[^\}]*\}} "pg_pin(\"VDD\") {\n      voltage_name : VDD;\n      pg_type : primary_power;\n    }" \
  {pin\("VSS"\) \{[^\}]*\}} "pg_pin(\"VSS\") {\n      voltage_name : VSS;\n      pg_type : primary_ground;\n    }"]
foreach {pattern replacement} $edits {
  if {[regsub $pattern $text $replacement text] != 1} {
    error "no match for $pattern in $path"
  }
}
set file [open $path w]
puts -nonewline $file $text
close $file
utl::report "Views: $name.lib"
