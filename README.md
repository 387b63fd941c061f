# Snowcap-CTR

Snowcap-CTR (`snowcap_ctr`) is the carrier and timing recovery block of a satellite return-link
burst demodulator. It takes time-interleaved MF-TDMA carriers from the channelizer, recovers
symbol timing with a Farrow interpolator and a Gardner loop and carrier phase with a
decision-directed QPSK and 8PSK loop, seeds each burst from its preamble, and hands 32-bit soft
symbols to the LDPC decoder. It is one flat block on IHP SG13G2 with seven SRAMs, with its core
clock at 150 MHz (6.667 ns) and ten carriers sharing 75.0 Msym/s. It draws 73.5 mW at the
sustained workload against a budget of 88.9 mW, and it carries 89 clusters of spare cells for
metal-only changes.

![Routed layout of snowcap_ctr, release 2.2](doc/images/snowcap_ctr_routed.png)

The picture shows run sp6, the layout of release 2.2, after detailed routing and the timing ECO
stage: the preamble memories on the north edge, the descriptor, result and queue memories on
the south edge, and the register file's region in the middle of the band, at the places, pins
and grid of releases 1.0 to 2.1 (`make picture FLOW_RUN=sp6`, scaled with ImageMagick). The
spare clusters are marked on the placed layout in
[doc/images/snowcap_ctr_spares.png](doc/images/snowcap_ctr_spares.png).

**Release 2.2** is release 2.1 with spare cells, so that a fault found after tape-out can be
mended in the metal and via layers alone. It is a new base layout built by the main flow from
release 2.1's frozen RTL (28a1910), with release 2.1's testbench, outline, pins, grid and
targets. Each of the 89 clusters holds a clock gate with four scan flops behind it, 24 small
gates, two buffers, two delay cells and eight do-not-touch ties, on a grid over the band and
along the free ends of the memory strips. The spare flops are on the scan chains and the clock
tree, and no standard-cell site is farther than 170 um from a spare of each kind.
**Release 2.2** is commit 3bbe6e2. Run rel9, `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of that commit beside the locked limits, ended `SIGNOFF PASS snowcap_ctr: 31 passed`
(frozen, levels and faults not applicable), with the lock and the committed `runs/signoff.csv`
compared and all three goals met (`power_mw` 73.53, `period_ns` 6.667, `bench_msym_per_s`
75.0); every one of the project's own checks passed, the spare report among them, and release
1.0's twelve bench runs passed on this RTL, in 35 minutes. Release 2.2 is signed off. Its routed
DEF equals that of run sp6 byte for byte. The record is [runs/spares.rst](runs/spares.rst).

Releases 1.0, 1.1, 2.0 and 2.1 are described in [RELEASES.md](RELEASES.md). `make releases-1`
rebuilds releases 1.0 and 1.1 from da23b42, `make release-2` release 2.0 from 26170c9 and
`make release-2-1` release 2.1 from 35a1fcb, each in a worktree under `build/`, with its release
run and its routed DEF and GDS digest compared with the release's. Run rb4 rebuilt release 2.1
so: `SIGNOFF PASS snowcap_ctr: 30 passed` (lock not compared in the worktree), every own check
passed, and its DEF and GDS digest equal to release 2.1's ([runs/spares.rst](runs/spares.rst)).

## Targets and results of release 2.2

Figures come from run rel9 unless the run column says otherwise. Run rel9 is `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of 3bbe6e2 beside the locked limits: the flow to GDS, the hand-off views, the whole `signoff run signoff/snowcap_ctr.toml --release`, the project's own checks, and release 1.0's twelve bench runs on this RTL. Its routed DEF equals that of run sp6 (`make flow views FLOW_RUN=sp6` at 2275a62), and runs/signoff.csv was recorded from sp6 by run s22, whose figures rel9 repeated. Records are in [runs/](runs/README.rst); the spare runs are in [runs/spares.rst](runs/spares.rst).

| Target | Specification | Measured | Run (commit) |
| --- | --- | --- | --- |
| Power at the workload | at most 88.9 mW (goal `power_mw`) | 73.5 mW at the typical corner over the throughput's window (clock trees 12.16 mW, memories 1.22 mW, spare cells 0.26 mW) | rel9 (3bbe6e2) |
| Core clock, slow corner, OCV, extracted | 6.667 ns, setup slack >= 0 | +0.259 ns, worst over both modes and all corners (func, slow, `u_reg_port.access_address[0]` to `u_reg_port.core_read_data[19]`); goal `period_ns` 6.667 met | rel9 (3bbe6e2) |
| Hold, fast corner | slack >= 0 | +0.060 ns (shift, fast, `rst_n` to its synchronizer); +0.080 ns in func (`reg_wdata[18]` to `held_wdata[18]`) | rel9 (3bbe6e2) |
| Register-port clock | 20 ns, asynchronous to the core | crossings listed and bounded at 6.667 ns; `crossings`, `constrained`, `exceptions` pass | rel9 (3bbe6e2) |
| Scan shift | 25 MHz, modes func and shift | both modes timed at slow, typical and fast (`slack`, 42 items); all eight chains (12,303 flops, 356 of them spares) shift in simulation of the routed netlist | rel9 (3bbe6e2) |
| Uncertainty | 225 ps setup, 50 ps hold | in the SDC; `sdc` passes | rel9 (3bbe6e2) |
| Port budgets | 3.0 ns, 3.4 ns, 11 ns | from the mean clock arrival; `sdc` and `clocks` pass | rel9 (3bbe6e2) |
| Sustained workload | 75.0 Msym/s; goal at least 74.99 | 75.0 Msym/s (`bench_msym_per_s`), 2,335 data symbols delivered bit-exact against the model | rel9 (3bbe6e2) |
| Loop bound | 20 cycles | write-back 14, 17 and 19 cycles after the read on ports 0, 1 and 2, and the acquisition group at port 2's write-back, asserted on every read and write-back of every run | rel9 (3bbe6e2) |
| Cells | about 32,000, ceiling 64,000 | 48,047 after synthesis; 3,649 spare cells added in the layout | rel9 (3bbe6e2) |
| Outline | 4:1 at 52%, fixed at RTL freeze | core 3517.92 x 880.74 um (51.76% at the floorplan, 55.2% after placement), die 3538.08 x 903.42 um, as release 1.0 | rel9 (3bbe6e2) |
| Edges | channelizer north, decoder south, register port and clocks west | 166 signal pins at release 1.0's places and layers, in the abstract too | rel9 (3bbe6e2) |
| Layers | Metal1 to Metal5 and TopMetal1 | `routing` passes with TopMetal1 as the top layer | rel9 (3bbe6e2) |
| Static IR drop | 3% per rail | 0.079% (VDD, 0.94 mV) and 0.075% (VSS, 0.90 mV), fed only where the chip's TopMetal2 straps cross the block's TopMetal1 stripes | rel9 (3bbe6e2) |
| Register file | gated per write, in its region | 40 clock gates for 10 entries x 4 groups, each opened by its own port's write (the acquisition group's by its own flag); all its cells inside the region, with 17 spare clusters | rel9 (3bbe6e2) |
| Clock tree | IHP fanout limit of 8 | clk: registers 2.293 to 2.486 ns, memories 2.388 to 2.441 ns (own check, extracted, slow corner, no derates, spare flops included); `clocks` passes (latency 2.489 ns, skew 0.202 ns, port skew 0.120 ns in shift and 0.044 ns in func, slew 102 ps against 150) | rel9 (3bbe6e2) |
| Spare cells | recipe, grid and bound of the specification | 89 clusters of 41 cells, complete, tied and chained; largest distance from a site to a spare of a kind 164.7 um (gate) against 170 um | rel9 (3bbe6e2) |
| DRC and LVS | clean | DRC: 0 markers (rel9, without the kit's extra rules, which a release run of this size leaves out; s22 ran them, 862 rules, 0 markers); LVS passes; router violations 0; antenna passes | rel9, s22 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 90% with the held bench alone | rel9 (3bbe6e2) |
| Coverage | 90% of lines and branches | 99.6% and 99.0% | rel9 (3bbe6e2) |
| Hand-off views | GDS, netlist, Liberty slow and fast, LEF, SPEF, SDC | built by `make views`; `rebuilt` proves the committed LEF and Liberty current; own views check passes (Liberty within 5.0 ps of flat timing at the slow corner, 3.3 ps at the fast one) | rel9 (3bbe6e2) |
| Release 1.0's bench runs on this RTL | all twelve pass | all twelve pass at 6.667 ns (`bench_1_0: 0`) | rel9 (3bbe6e2) |

The throughput is the workload run's count of accepted input symbols per microsecond with
`in_ready` high over its measurement window. The same window gives the activity for the power
figure. Every delivered word of every run is compared with the bit-exact model.

## Release 2.2 beside release 2.1

Release 2.1's figures come from run rel8 (35a1fcb) and its power by class from run w1, the same
layout; release 2.2's from run rel9 and its power by class from run s22, the same layout.
Power by class is sign-off's per-instance table sorted by `scripts/power_table.py`.

| Figure | Release 2.1 | Release 2.2 |
| --- | --- | --- |
| Sign-off | `SIGNOFF PASS snowcap_ctr: 31 passed` | `SIGNOFF PASS snowcap_ctr: 31 passed` (lock and record compared) |
| Cells after synthesis; spare cells | 48,047; none | 48,047; 3,649 (89 clusters) |
| Spare cells by kind | none | 89 clock gates, 356 flops, 534 NAND2, 534 NOR2, 356 inverters, 178 each of AOI21, OAI21, XOR2, MUX2, buffers and delay cells, 534 tie-low and 178 tie-high |
| Largest distance from a site to a spare | none | 164.7 um (gate), 148.0 um (flop), 152.0 to 162.6 um for the other kinds, against 170 um |
| Cell area after routing | 1.2061 mm2 | 1.2645 mm2 (spares 0.0547 mm2) |
| Utilization after placement, after routing | 53.4%, 55.0% | 55.2%, 56.9% |
| Power at the workload | 72.54 mW | 73.53 mW |
| Flip-flops behind a gate, clocked from the port | 34.06, 7.90 mW | 34.00, 7.96 mW |
| Clock tree, clock gates | 10.78 mW (4,183 cells), 0.70 mW (127 gates) | 11.46 mW (4,339 cells), 0.89 mW (216 gates) |
| Logic, memories | 17.84, 1.22 mW | 17.96, 1.22 mW |
| Setup slack, worst | +0.325 ns (func, slow, `u_regfile.g_read[2].held[151]` to `u_reg_port.core_read_data[0]`) | +0.259 ns, worst over both modes and all corners (func, slow, `u_reg_port.access_address[0]` to `u_reg_port.core_read_data[19]`) |
| Hold slack, worst | +0.070 ns (shift, fast, `rst_n` to its synchronizer); +0.076 ns in func | +0.060 ns (shift, fast, `rst_n` to its synchronizer); +0.080 ns in func (`reg_wdata[18]` to `held_wdata[18]`) |
| Clock latency, skew, port skew, slew | 2.522, 0.179, 0.090 ns, 105 ps | 2.489, 0.202, 0.120 ns, 102 ps |
| IR drop at the feed points | 0.096% (1.15 mV) | 0.079% (0.94 mV) |
| Workload | 75.0 Msym/s, 2,335 data symbols | the same |
| Mutants, coverage | 93.3% and 90%; 99.6% and 99.0% | the same |
| Views | LEF, Liberty slow and fast | the same LEF but the gate areas of 40 inputs; Liberty of sp6 |

The spares cost 0.99 mW at the workload: 0.26 mW in the spare cells themselves (0.20 mW at
the 89 gates' clock pins and 0.07 mW in the spare flops, whose clock is stopped), and 0.68 mW more in the
clock tree, which reaches 445 more sinks, some in the free ends of the strips where no clock
ran before.

## Hand-off

Release 2.2 hands over the views that `make views` builds into `build/flow/main/views/` from the
routed layout, and `make signoff` builds them before the sign-off run: the merged GDS, the
routed netlist with and without supply pins, Liberty models at slow_1p08V_125C and
fast_1p32V_m40C, each written in a session with only its corner loaded, the LEF abstract in the
floorplan's pin order, SPEF at max and min RC, and the SDC of both modes. The LEF and both
Liberty files are committed in `views/`, with the spare map `views/snowcap_ctr_spares.csv`,
one row a spare cell with its place and, for a flop, its chain and position. The
[integration notes](doc/integration.rst) give the outline, pins, power and the chip grid's
feed points, clocks, resets, port timing, scan and the spare clusters for the chip team.

Release 2.2's abstract equals release 2.1's in its pins, shapes, obstructions and supplies. It
differs in the `ANTENNAGATEAREA` of 40 inputs, which repair chose again on the new layout
(`clk` 3.8688 to 0.9672 um2, as in release 2.0, `out_ready` 0.3146 to 0.2132, and 38 other
inputs between 0.1092 and 0.2132 um2). A chip that placed release 2.1's abstract takes release
2.2's without moving a wire; its antenna check must be run again. The Liberty models are new.
The shift constraints give each spare gate's enable the value of its open latch, and OpenSTA
warns once a gate (89 warnings) that this differs from the tie's value, as intended.

## Closed and open

Release 2.2's RTL is release 2.1's, frozen at 28a1910, with its testbench, model and cases
unchanged. The outline, memory places, pins, grid, feed points and decoupling are release
2.1's.

Closed for release 2.2: the spare recipe, grid, numbers, area, utilization and distance bound
in the specification, each with its reason; the spare clusters made in the global placement
stage, held through the timing-driven placement and released to detailed placement, with a
database after the stage; the spare flops stitched into the chains by place, none at a chain's
ends, and reached by the tree; the constraints that hold the spare flops as each mode makes
them; the spare report in `make checks`, seen failing on two faulty copies (run sf1) and on
the first grid's distances (sp2); the spare map in the integration notes and in `views/`, from
the routed layout; every own check of release 2.1 on the 2.2 layout; the views, with the LEF
compared with release 2.1's; `make release-2-1` and its run rb4; findings X1 to X5 of the
design review, each with the run that covers it; the pictures; CI (run ci17 at 888a089, 782 s,
and ci18 at 00c0ac4, 761 s, each on a clean clone with an empty HOME); the record of s22's
figures and the release run rel9.

Open: nothing. `signoff/pending` does not exist, since the release run left no item open. The README's figures come from
rel9 and, where a run column names it, from sp6, s22 or the runs of
[runs/spares.rst](runs/spares.rst).

Known weaknesses of release 2.2, each left as it is:

- Setup slack fell from +0.325 to +0.259 ns. Placement with the clusters held in the
  band moved the register port's read path, whose slack changes from one placement to the
  next; the first spare layouts (sp1 to sp4) met it by +0.075 to +0.088 ns in the flow.
- The constraints select the spares by name: the functional mode holds every spare flop's
  output at its reset value and the shift mode gives every spare gate's enable the value of
  its open latch. A metal-only change that puts a spare flop or gate to use must take it out
  of both.
- The spare flops sit on chains 0, 1, 3, 5 and 6, where the bands of the stitch by place meet
  the cluster rows; chains 2 and 4 hold none.
- The spare report's distances are measured to cell centres, and the gate, one a cluster,
  comes nearest to the bound (164.7 um of 170).
- `make release-2-1` shares one make function with `make releases-1` and `make release-2`;
  their commands, printed by `make -n`, equal the old recipes, and they were not run again.
- The weaknesses of release 2.1 in [RELEASES.md](RELEASES.md) hold for release 2.2 too: the
  flow's estimate of flip-flop power, the extra bench's mutant, the three known survivors, the
  unpursued equivalence with release 2.0, burst control's quiet registers, and the cases that
  the held testbench reads from `build/eco/src/tests/cases`.

## Using the repository

`make test` is the test command and the CI sequence: it checks that the cases are current,
tests the GDS digest, sweeps the converter model, runs the sign-off function checks (bench, coverage, mutants), and
takes the flow through placement with the floorplan check, equivalence of the placed netlist
with the RTL and the early sign-off run. `make signoff` rebuilds the layout to GDS, builds the
hand-off views, runs the whole sign-off command and the project's own checks, and runs release
1.0's twelve bench runs on this RTL (`make bench-1-0`); `make signoff SIGNOFF_FLAGS=--release`
is the release run. `make views` builds the views alone and `make checks-views` checks them.
`make releases-1` rebuilds and signs off releases 1.0 and 1.1 at their commit and compares
their layouts with the release's, as `make release-2` and `make release-2-1` do for releases 2.0
and 2.1. `make flow-power POWER_STAGE=placed` (or `final`) estimates
a stage's power at the workload by class and by unit, with each unit's clock duty
([runs/power.rst](runs/power.rst)). The flow's last stage, `make flow-eco-timing`, times the routed
layout on sign-off's corner parasitics and sizes up cells on paths below its margin. The ECO flow for
the next functional change on a routed layout is `make eco ECO_DESIGN=FILE` (`flow/eco.mk`:
synthesis of the changed RTL, patch, placement among locked cells, routing and GDS in
`build/eco/eco`), with `make eco-views` and `make eco-picture`. The testbench, held unchanged
from release 1.1, reads its cases from `build/eco/src/tests/cases`, so `make bench-data` copies
`tests/cases` there first. Other targets are `make bench`, `make function`, `make cases`, `make
flow` (to GDS and the pictures), `make picture` (the pictures in `doc/images/`), `make checks`
and `make sweep`.

`make checks-spares`, one of `make checks`, reads the spare cells from the routed layout, lists
each cluster's place and contents, fails unless every cluster is complete, tied, chained and
clocked as the specification states and every site lies within the distance bound of a spare
of each kind, and fails when the committed spare map is not the layout's. `make
checks-spares-fault` runs it on two faulty copies of the routed database, where it must fail,
and `make spares-map` (also part of `make views-commit`) writes the map again.

Release 2.3 is built by `make throttle` (`flow/throttle.mk`) from the main flow's routed
layout, which must equal release 2.2's (`runs/release_2_2.sha256` and `.gds_digest`), into
`build/throttle/THROTTLE_RUN/`. `make throttle-src` copies release 2.2's RTL, testbench,
model, cases and constraints into `build/throttle/src` and applies the patches in `eco/`.
`make throttle-map` synthesizes the patched RTL, finds the logic that differs and maps it
onto free spares (`flow/spare_patch.py`), `make throttle-mapped-timing` times it on release
2.2's database before any wiring, `make throttle-route` wires only the changed nets with every
other wire held (`flow/metal.mk`), and `make throttle-gds` saves, times and streams the
changed layout. `make throttle-views`, `make throttle-views-commit`, `make throttle-checks`
(every own check on the changed layout, with the list of used spares and its fault runs) and
`make throttle-picture` follow. `make throttle-bench` runs the patched bench on the patched
RTL, `make throttle-function` adds coverage and mutants, and `make throttle-bench-2-2`
passes only when release 2.2's runs on the patched RTL differ in `STATUS` bit 2 alone
(`make throttle-bench-2-2-fault` shows it failing). The change's sign-off configuration is
`signoff/snowcap_ctr_throttle.toml`.

`make checks-acquisition`, one of `make checks`, simulates the RTL with the held testbench and
a checker bound into `ctr_acquisition`, and fails when an acquisition stage is clocked in a slot
that does not acquire, or not clocked in one that does
([runs/acquisition_gating.rst](runs/acquisition_gating.rst)).

The project needs the installed sign-off command `signoff`, which judges every result (its
configuration and the specification's limits are in `signoff/`), the IHP SG13G2 kit under
`$PDK_ROOT`, Verilator, OpenROAD and KLayout for the pictures and the GDS merge, ImageMagick,
Python 3 with NumPy, and the synthesis, layout, simulation and equivalence tools named in
[tools/](tools/README.rst), which also gives their versions and the step each one runs.

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench |
| `model/` | bit-exact reference model and case generator |
| `tests/cases/` | generated test cases |
| `tests/` | further benches that count for coverage and mutants while working, not at a release |
| `doc/` | specification, interface, design review and integration notes |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | floorplan, scan, spare cells, placement, clock tree, routing, GDS and view scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits, the grid's feed points and the pending list when there is one |
| `runs/` | run table and records |
| `views/` | the LEF abstract, Liberty models and spare map handed to the chip, generated by `make views-commit` |
| `eco/` | release 2.3's patches of the RTL, model, testbench and constraints, applied to a copy |
| `tools/` | tool include, synthesis script, hooks, versions |
