# SHIFT NETLIST
# The netlist comes from the stitched database, and the cell models from the slow-corner Liberty
# of every Vt in use. The RAM views have no functions, so the testbench brings its own shells.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHAIN_ODB)
file mkdir $::env(SHIFT_DIR)
write_verilog -remove_cells [find_physical_only_masters] $::env(SHIFT_DIR)/dogpf.v

set commands {}
foreach lib $::env(LIB_FILES) {
  if {[string match *fakeram* [file tail $lib]]} continue
  lappend commands "read_liberty -ignore_miss_func $lib"
}
lappend commands "write_verilog -noattr $::env(SHIFT_DIR)/cells.v"
exec yosys -q -p [join $commands "; "] >@ stdout 2>@ stderr
puts "Shift netlist and cell models in $::env(SHIFT_DIR)"
