include = ["signoff/rma_engine.limits.toml", "signoff/rma_engine.sources.toml"]
design = "design.json"

[files]
synth = "build/synth/rma_engine.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[vars]
base_def = "build/base/tree/build/flow/final.def"

# Release 2.1 is built in metal alone on the release 2.0 layout, which the base tree rebuilds from its commit
# Only spare cells are reconnected and only the nets whose pins changed are routed again. Those nets run on M1
# to M7, so the supply layers above the signals and their vias are held with every base layer.
[frozen]
start = "$base_def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only change on the spare cells of the release 2.0 layout"

# Power over the sustained workload, fed at the bumps
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/rma_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The scan ports carry a nominal 100 ps in the functional constraints, where scan_en holds every chain still
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# The macro views are the flow's copies of the kit's, with timing unchanged and no internal power, because
# the specification counts each macro's power on its own
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]
lib = { typical = "build/lib/fakeram_256x128.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
lib = { typical = "build/lib/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]
lib = { typical = "build/lib/fakeregfile_64x64.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, and the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the shift data where a chain passes from the control clock to the core clock"

# Response bit 0 only tells EXOKAY from OKAY and DECERR from SLVERR, and the engine treats both pairs alike
[[allow]]
what = "unread_input"
names = ["m_axi_bresp[0]", "m_axi_rresp[0]"]
reason = "an error is any response with bit 1 set, so bit 0 of BRESP and RRESP changes nothing"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.u_core_reset.meta_q"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ctrl_rst_n"]
to = ["u_clock_reset.u_ctrl_reset.meta_q"]
modes = ["func"]
reason = "the control reset pin is asynchronous and enters through the two-flop reset synchronizer"

# Outline of release 1.2, derived at 52% for the release 1.1 netlist
[[goal]]
figure = "die_width_um"
min = 158.1
max = 158.2

[[goal]]
figure = "die_height_um"
min = 226.7
max = 226.9

# The clock gate watch binds into the gate cells, which the bench itself may not reach, so it runs as a bench of its own
[[extra_bench]]
top = "rma_tb"
files = ["tb/rma_ref_model.sv", "tb/rma_tb.sv", "tb/rma_gate_watch.sv"]
plusargs = ["+test=idle +gate_watch", "+test=core_reset_ports +gate_watch"]

# The carry run loads the counter memory through tb/rma_counter_load.sv, a bind into the register file model,
# which the design check counts as reaching inside the design, so it runs as a bench of its own
[[extra_bench]]
top = "rma_tb"
files = ["tb/rma_ref_model.sv", "tb/rma_tb.sv", "tb/rma_counter_load.sv"]
plusargs = ["+test=counter_carry"]
