include = ["signoff/dogpf.limits.toml", "signoff/dogpf.power.toml"]
design = "design.json"
patience = 4

# The synthesised netlist is the base flow's. A build with the functional ECO DR50 compares the layout
# with the synthesis of this RTL, in the flow variant dr50 (-D synth=dr50).
[vars]
synth = "base"

[files]
synth = "build/flow/results/asap7/dogpf/$synth/1_2_yosys.v"
odb = "build/flow/results/asap7/dogpf/eco/6_final.odb"
gds = "build/flow/results/asap7/dogpf/eco/6_final.gds"

# MACROS

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/dogpf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dogpf_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dogpf_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dogpf_mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/dogpf_tap.sdc"]

# PORTS IN SCAN SHIFT
# Scan pins get 40% of the clk period on each side, and the functional pins keep their budgets.

[[timing.port]]
name = ["scan_en", "scan_in*"]
input_pct = [0, 40]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 40]

[[timing.port]]
name = ["in_valid", "in_data*", "rs_ready", "oc_ready"]
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["in_ready", "rs_valid", "rs_data*", "oc_valid", "oc_data*"]
modes = ["shift"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# ROUTING LAYERS
# Signals and the clock use M1 to M7, and M8 and M9 carry only the supply mesh.

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# STRUCTURE
# Scan lockup latches sit wherever a chain crosses clock-gate groups or clock branches.

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, inserted by the stitch where a chain changes clock group"

[[allow]]
what = "constant_output"
names = ["oc_data[37]", "oc_data[38]", "oc_data[39]", "oc_data[45]", "oc_data[46]", "oc_data[47]"]
reason = "occupancy bits 39:37 are zero and cell-index bits 47:45 stay zero at 32 cells a tile"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every AHB-Lite transfer is a 32-bit word access and only HTRANS[1] tells an active transfer"

# SCAN
# Flops become scan flops after the floorplan and are stitched on the legal placement, so equivalence
# compares the layout in functional mode.

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout flow, after synthesis"

# CROSSINGS
# In the scan modes test_mode takes the clk domain's reset from the pin past its synchronizer, so
# that capture controls it. The tester holds rst_n steady around every capture pulse.

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "scan modes bypass the reset synchronizer, and the tester changes rst_n only between clk pulses"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage"]
reason = "rst_n enters clk only through the two-stage reset synchronizer, which asserts and releases the internal reset at clk edges"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "TRST* resets the TAP asynchronously as IEEE 1149.1 asks; it is released with TMS high, so the controller stays in Test-Logic-Reset and no register moves on the first tck edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.busy", "u_mbist.done", "u_mbist.refused", "u_mbist.tap_acknowledge", "u_tap.mbist_request"]
reason = "BIST handshake and status levels between clk and tck, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.result"]
to = ["u_tap.fail_held"]
reason = "the per-macro fail bits are loaded only while the synchronized done is high, and the result register holds still from the rise of done until the next run starts"
