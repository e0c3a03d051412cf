source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set views $::env(VIEWS_DIR)
file mkdir $views

# NETLISTS
# The logical netlist leaves out taps, fill and decap. The physical one keeps every instance and
# its supply pins, which is the connectivity that the layout is compared with.
write_verilog -remove_cells [find_physical_only_masters] $views/dogpf.v
write_verilog -include_pwr_gnd $views/dogpf_physical.v

# SUPPLY PINS
# The floorplan gives VDD and VSS pins only where a bump pad covers an M9 strap. The abstract
# offers every M8 and M9 strap of the mesh, so the SoC grid can join the block on either layer.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    error "no block pin $net_name"
  }
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
      incr straps
    }
  }
  if {$straps == 0} {
    error "no M8 or M9 strap on $net_name"
  }
  utl::report "Abstract: $net_name gets $straps M8 and M9 straps as pins"
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/dogpf.lef

# OBSTRUCTIONS
# The stock abstract starts its obstructions at the lowest shape, 1 um above the south edge, and
# covers M8 and M9 whole. They are written again: M1 to M7 over the whole outline, so the SoC
# routes nothing across the block, and M8 and M9 wherever no strap lies, so the supply pins stay
# open from above.
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" 0 0 [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}]]
set obstructions [list "  OBS"]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  lappend obstructions "    LAYER $layer ;" "      RECT  $outline ;"
}
foreach layer {M8 M9} {
  set free [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  foreach net_name {VDD VSS} {
    foreach bpin [[$block findBTerm $net_name] getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer} continue
        set free [odb::subtractSet $free [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  lappend obstructions "    LAYER $layer ;"
  foreach rect [odb::getRectangles $free] {
    lappend obstructions [format "      RECT  %.3f %.3f %.3f %.3f ;" \
      [expr {double([$rect xMin]) / $micron}] [expr {double([$rect yMin]) / $micron}] \
      [expr {double([$rect xMax]) / $micron}] [expr {double([$rect yMax]) / $micron}]]
  }
}
lappend obstructions "  END"

set file [open $views/dogpf.lef]
set text [read $file]
close $file
if {[regsub {\n  OBS\n.*?\n  END\n} $text "\n[join $obstructions \n]\n" text] != 1} {
  error "no obstruction section in the abstract"
}
set file [open $views/dogpf.lef w]
puts -nonewline $file $text
close $file
utl::report "Views: dogpf.v, dogpf_physical.v and dogpf.lef in $views"
