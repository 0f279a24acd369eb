include = ["signoff/rma_engine_far.limits.toml", "signoff/rma_engine_far.sources.toml"]
design = "designs/rma_engine_far.json"

[files]
synth = "build/rma_engine_far/synth/rma_engine_far.v"
def = "build/rma_engine_far/flow/final.def"
gds = "build/rma_engine_far/flow/final.gds"

[vars]
base_def = "build/rma_engine_far/base/tree/build/rma_engine_far/flow/final.def"

# Release 3.1 is built in metal alone on the release 3.0 layout, which the base tree rebuilds from its commit
# Only spare cells are reconnected and only the nets whose pins changed are routed again. Those nets run on M1
# to M7, so the supply layers above the signals and their vias are held with every base layer.
[frozen]
start = "$base_def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only change on the spare cells of the release 3.0 layout"

# Power over the sustained workload, fed at the bumps
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Modes
# The shift constraints bound the reset pins to one functional period, which they take from the mode's variable.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/rma_engine_far.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { functional_period = "1000" }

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
lib = { typical = "build/rma_engine_far/lib/fakeram_256x128.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
lib = { typical = "build/rma_engine_far/lib/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]
lib = { typical = "build/rma_engine_far/lib/fakeregfile_64x64.lib" }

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
to = ["u_engine.u_clock_reset.u_core_reset.meta_q"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ctrl_rst_n"]
to = ["u_engine.u_clock_reset.u_ctrl_reset.meta_q"]
modes = ["func"]
reason = "the control reset pin is asynchronous and enters through the two-flop reset synchronizer"

# Outline, derived at 52% for the derivative's first netlist
[[goal]]
figure = "die_width_um"
min = 160.6
max = 160.8

[[goal]]
figure = "die_height_um"
min = 231.0
max = 231.2

# Rates under 400 cycles of host round trip, from the latency run: the derivative's reason to exist
[[goal]]
figure = "bench_put_rate_latency400_per_kcycle"
min = 990

[[goal]]
figure = "bench_get_rate_latency400_per_kcycle"
min = 300

# The clock gate watch binds into the gate cells, which the bench itself may not reach, so it runs as a bench of its own
[[extra_bench]]
top = "rma_tb"
files = ["tb/rma_ref_model.sv", "tb/rma_tb.sv", "tb/rma_gate_watch.sv"]
defines = { RMA_FAR = 1 }
plusargs = ["+test=idle +gate_watch", "+test=core_reset_ports +gate_watch"]

# The carry run loads the counter memory through tb/rma_counter_load.sv, a bind into the register file model,
# which the design check counts as reaching inside the design, so it runs as a bench of its own
[[extra_bench]]
top = "rma_tb"
files = ["tb/rma_ref_model.sv", "tb/rma_tb.sv", "tb/rma_counter_load.sv"]
defines = { RMA_FAR = 1 }
plusargs = ["+test=counter_carry"]
