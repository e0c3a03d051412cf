source [file join [file dirname [info script]] verdict.tcl]
set views $::env(VIEWS_DIR)

# NETLIST PORTS
set port_bits 0
set file [open $views/dogpf.v]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?[A-Za-z_][A-Za-z0-9_]*;} $line -> direction high low]} {
    incr port_bits [expr {$high eq "" ? 1 : abs($high - $low) + 1}]
  }
  if {[regexp {^\s*endmodule} $line]} break
}
close $file

# PHYSICAL NETLIST
# Linked against the kit's LEF, as a layout tool reads it. Every instance must be there, taps,
# fill and decap too, with its supply pins on VDD and VSS.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $views/dogpf_physical.v
link_design dogpf
set block [ord::get_db_block]
set physical 0
set logical 0
set supplies 0
set unpowered {}
foreach inst [$block getInsts] {
  set signals 0
  set pins 0
  set powered 0
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      incr pins
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getName] eq [expr {$type eq "POWER" ? "VDD" : "VSS"}]} { incr powered }
    } else {
      incr signals
    }
  }
  if {$signals} { incr logical } else { incr physical }
  incr supplies $powered
  if {$powered != $pins} { lappend unpowered [$inst getName] }
}
verdict "physical netlist" [expr {$logical == 0 || $physical == 0 || [llength $unpowered] > 0}] \
  "[expr {$logical + $physical}] instances, $logical with signal pins and $physical taps, fill and decap; $supplies supply pins on VDD and VSS, [llength $unpowered] instances with a supply pin off its net [lrange $unpowered 0 2]"

# ABSTRACT
read_lef $views/dogpf.lef
set master [[ord::get_db] findMaster dogpf]
if {$master eq "NULL"} {
  verdict "abstract" 1 "no macro dogpf in dogpf.lef"
  puts "VIEWS LAYOUT FAILED: $failures checks"
  exit 1
}
set micron [[ord::get_db_tech] getLefUnits]
set width [$master getWidth]
set height [$master getHeight]
verdict "abstract" [expr {[$master getType] ne "BLOCK" || $width == 0 || $height == 0}] \
  [format "macro dogpf, class %s, %.3f x %.3f um" [$master getType] [expr {double($width) / $micron}] [expr {double($height) / $micron}]]

set signal_pins 0
set signal_layers [dict create]
set inside {}
set supply_layers [dict create]
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$type in {POWER GROUND}} {
        dict lappend supply_layers "[$mterm getName] $type" $layer
        continue
      }
      dict incr signal_layers $layer
      if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
        lappend inside [$mterm getName]
      }
    }
  }
  if {$type ni {POWER GROUND}} { incr signal_pins }
}
verdict "signal pins" [expr {$signal_pins != $port_bits || [llength $inside] > 0}] \
  "$signal_pins on the abstract, $port_bits in the netlist; layers [lsort -stride 2 [dict get $signal_layers]]; [llength $inside] off the edge [lrange $inside 0 2]"

set supply_text {}
set supply_wrong 0
foreach key {"VDD POWER" "VSS GROUND"} {
  if {![dict exists $supply_layers $key]} {
    incr supply_wrong
    lappend supply_text "no $key pin"
    continue
  }
  set layers [dict get $supply_layers $key]
  set counts [lmap layer {M8 M9} {llength [lsearch -all -exact $layers $layer]}]
  if {[lsort -unique $layers] ne {M8 M9}} { incr supply_wrong }
  lappend supply_text "$key [lindex $counts 0] shapes on M8 and [lindex $counts 1] on M9"
}
verdict "supply pins" $supply_wrong [join $supply_text ", "]

# OBSTRUCTIONS
# M1 to M7 must be covered whole. On M8 and M9 the obstructions and the supply pins together must
# cover the outline.
set covered [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {![dict exists $covered $layer]} {
    dict set covered $layer [odb::newSetFromRect 0 0 $width $height]
  }
  dict set covered $layer [odb::subtractSet [dict get $covered $layer] [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $covered $layer]} continue
      dict set covered $layer [odb::subtractSet [dict get $covered $layer] [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
}
set open_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {![dict exists $covered $layer] || [llength [odb::getRectangles [dict get $covered $layer]]] > 0} {
    lappend open_layers $layer
  }
}
verdict "obstructions" [expr {[llength $open_layers] > 0}] \
  "layers [lsort [dict keys $covered]]; outline left open on [expr {[llength $open_layers] ? $open_layers : "none of M1 to M9"}]"

if {$failures} {
  puts "VIEWS LAYOUT FAILED: $failures checks"
  exit 1
}
puts "VIEWS LAYOUT PASSED"
