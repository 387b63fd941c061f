# Release 2.3: the queue throttle status bit, made in the metal and via layers alone on release
# 2.2's routed layout, with the same limits
include = ["signoff/snowcap_ctr.limits.toml", "signoff/snowcap_ctr.sources.toml"]
design = "build/throttle/src/$bench.json"

[vars]
run = "main"
# the main flow's run whose routed layout, release 2.2's, is the start
base = "main"
# design_2_2_bench runs release 2.2's testbench on the patched RTL
bench = "design"

# Release 2.2's synthesized netlist with the change's patch. The layout is proved equal to it
# and, by the rtl check, to the patched RTL; a whole synthesis of the patched RTL builds the
# timing loop's multiplier anew, which no proof against the layout decided.
[files]
synth = "build/throttle/$run/synth_patched.v"
def = "build/throttle/$run/final.def"
gds = "build/throttle/$run/final.gds"

[[mode]]
name = "func"
sdc = ["build/throttle/src/constraints/snowcap_ctr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/throttle/src/constraints/snowcap_ctr.shift.sdc"]

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Register-port reads raised across a carrier's first port-2 update after a core reset. It
# counts for coverage and mutants while working, not at a release.
[[extra_bench]]
top = "entry_window_tb"
files = ["tests/entry_window_tb.sv"]
plusargs = ["+seed=1"]

# hand-off views of release 2.3, built by make throttle-views from the changed layout; the
# abstract is release 2.2's, since ports, pins and outline are frozen
[[rebuilt]]
committed = "views/snowcap_ctr.lef"
built = "build/throttle/$run/views/snowcap_ctr.lef"

[[rebuilt]]
committed = "views/snowcap_ctr_2_3_slow_1p08V_125C.lib"
built = "build/throttle/$run/views/snowcap_ctr_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/snowcap_ctr_2_3_fast_1p32V_m40C.lib"
built = "build/throttle/$run/views/snowcap_ctr_fast_1p32V_m40C.lib"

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

# outline fixed at RTL freeze
[[goal]]
figure = "core_width_um"
min = 3517.9
max = 3518.0

[[goal]]
figure = "core_height_um"
min = 880.7
max = 880.8

# the 150 MHz grade and the power budget of the main line
[[goal]]
figure = "period_ns"
max = 6.667

[[goal]]
figure = "bench_msym_per_s"
min = 74.99

[[goal]]
figure = "power_mw"
max = 88.9

# Release 2.2's routed layout is the start. Only Metal1 to Metal4 and Via1 to Via3 may change:
# every cell and its place, the fill, the ports, pins and outline and the clock tree stay as
# they are, and so does every layer listed, each above Metal4.
[frozen]
start = "build/flow/$base/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 2.3 is a metal-only change on release 2.2's routed layout, made from its spare cells"

# no cell added, removed, resized or moved, and at most 40 nets wired again, as sign-off
# counts them with any neighbour that moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40
