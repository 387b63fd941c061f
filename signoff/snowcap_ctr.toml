include = ["signoff/snowcap_ctr.limits.toml", "signoff/snowcap_ctr.sources.toml"]
design = "$design"

[vars]
run = "main"
# build/bench_1_0/design.json runs release 1.0's twelve bench runs on this RTL
design = "design.json"

[files]
synth = "build/flow/$run/synth.v"
def = "build/flow/$run/final.def"
gds = "build/flow/$run/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/snowcap_ctr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snowcap_ctr.shift.sdc"]

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Register-port reads raised across a carrier's first port-2 update after a core reset, where
# the grant rule must hold an access back although port 2's write register still names that
# carrier. It counts for coverage and mutants while working, not at a release.
[[extra_bench]]
top = "entry_window_tb"
files = ["tests/entry_window_tb.sv"]
plusargs = ["+seed=1"]

# hand-off views, built by make views from this run's layout
[[rebuilt]]
committed = "views/snowcap_ctr.lef"
built = "build/flow/$run/views/snowcap_ctr.lef"

[[rebuilt]]
committed = "views/snowcap_ctr_slow_1p08V_125C.lib"
built = "build/flow/$run/views/snowcap_ctr_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/snowcap_ctr_fast_1p32V_m40C.lib"
built = "build/flow/$run/views/snowcap_ctr_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside reset pins; each enters only its own domain's three-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.port_request", "u_reg_port.core_ack", "u_reg_port.core_idle"]
reason = "the register port's request, acknowledge and core idle level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_address", "u_reg_port.held_write", "u_reg_port.held_wdata"]
reason = "held stable on reg_clk while the request is high, and taken into the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_read_data"]
reason = "held stable in the core while the acknowledge is high, and taken into reg_rdata only after the synchronized acknowledge"

# outline of release 3.0: 214 rows at 4:1, the largest core whose die is within 2.72 mm2
[[goal]]
figure = "core_width_um"
min = 3235.6
max = 3235.8

[[goal]]
figure = "core_height_um"
min = 808.9
max = 809.0

# the 150 MHz grade: the core clock's period and the full rate of one symbol every two cycles
[[goal]]
figure = "period_ns"
max = 6.667

[[goal]]
figure = "bench_msym_per_s"
min = 74.99

# release 2.1: the power budget at the workload, release 1.1's figure at 133 MHz
[[goal]]
figure = "power_mw"
max = 88.9
