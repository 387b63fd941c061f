# Snowcap-CTR

Snowcap-CTR (`snowcap_ctr`) is the carrier and timing recovery block of a satellite return-link
burst demodulator. It takes time-interleaved MF-TDMA carriers from the channelizer, recovers
symbol timing with a Farrow interpolator and a Gardner loop and carrier phase with a
decision-directed QPSK and 8PSK loop, seeds each burst from its preamble, and hands 32-bit soft
symbols to the LDPC decoder. It is one flat block on IHP SG13G2 with seven SRAMs, with its core
clock at 150 MHz (6.667 ns) and ten carriers sharing 75.0 Msym/s. It draws 73.6 mW at the
sustained workload against a budget of 88.9 mW, and it carries 89 clusters of spare cells for
metal-only changes. Release 2.3 adds the status bit `THROTTLED`, made from 15 of those spares
in the metal and via layers alone.

![Routed layout of snowcap_ctr, release 2.2](doc/images/snowcap_ctr_routed.png)

The picture shows run sp6, the layout of release 2.2, after detailed routing and the timing ECO
stage: the preamble memories on the north edge, the descriptor, result and queue memories on
the south edge, and the register file's region in the middle of the band, at the places, pins
and grid of releases 1.0 to 2.1 (`make picture FLOW_RUN=sp6`, scaled with ImageMagick). The
spare clusters are marked on the placed layout in
[doc/images/snowcap_ctr_spares.png](doc/images/snowcap_ctr_spares.png).

**Release 2.3** is release 2.2 with `STATUS` bit 2, `THROTTLED`, which tells the host whether
the symbol queue has held the channelizer back since the bit was last cleared. It is made in
Metal1 to Metal4 and Via1 to Via3 alone on release 2.2's routed layout, from two spare flops,
their cluster's gate with its enable tied high and twelve spare gates, multiplexer and
buffers, with every other wire, cell, pin and layer of release 2.2 kept. Its RTL, model,
testbench and constraints are the patches in `eco/`, and `make throttle` builds its layout
from the main flow's, which must equal release 2.2's digests. Its abstract equals release
2.2's byte for byte, and every output is release 2.2's in every cycle but the new bit.
**Release 2.3** is commit 3a3b31a. Run rel11, `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of that commit beside the locked limits, rebuilt release 2.2 with rel9's DEF
digest and ended `SIGNOFF PASS snowcap_ctr: 31 passed` (frozen, levels and faults not
applicable); it then built the change with t1's DEF digest and ended `SIGNOFF PASS
snowcap_ctr_throttle: 32 passed` (levels and faults not applicable), with the lock and the
committed `runs/signoff.csv` compared and every goal met: cells added, removed, resized and
moved 0, nets rerouted 31 of at most 40, `power_mw` 73.57, `period_ns` 6.667,
`bench_msym_per_s` 75.0. Every one of the project's own checks passed on both layouts, the
spare report with the list of used spares among them, and release 1.0's twelve bench runs
passed, in 47 minutes. Release 2.3 is signed off. The release run before it, rel10 at
6961b81, failed one own check, the list of used spares, on its header alone, which named the run
that wrote it. The record is [runs/throttle.rst](runs/throttle.rst).

![Release 2.3's change on release 2.2's layout](doc/images/snowcap_ctr_throttle.png)

The picture shows the change of run t1 over the die's height from x = 1,100 um east: the
15 used spares, marked, and the wiring of the 31 nets that it changed (`make throttle-picture`).
The register port's local decode and the almost-full flag lie near x = 2,350 um, and the bit's
cluster is b2_23 at the north-east corner; the buffer at the far left copies `access_wdata[2]`.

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
rebuilds releases 1.0 and 1.1 from da23b42, `make release-2` release 2.0 from 26170c9,
`make release-2-1` release 2.1 from 35a1fcb and `make release-2-2` release 2.2 from 3bbe6e2,
each in a worktree under `build/`, with its release run and its routed DEF and GDS digest
compared with the release's; `make release-2-2` was not run on its own, since every release
run of release 2.3 rebuilds release 2.2 and compares it with the same digests. Run rb4 rebuilt
release 2.1 so: `SIGNOFF PASS snowcap_ctr: 30 passed` (lock not compared in the worktree), every own check
passed, and its DEF and GDS digest equal to release 2.1's ([runs/spares.rst](runs/spares.rst)).
`make release-2-3` rebuilds releases 2.2 and 2.3 from 3a3b31a and compares both layouts' DEF
and GDS digest; run rr23 did so in 48 minutes: `SIGNOFF PASS snowcap_ctr: 30 passed` and
`SIGNOFF PASS snowcap_ctr_throttle: 31 passed` (lock not compared in the worktree), every own
check passed, and both DEFs and both GDS digests equal to run r23p's, release 2.2's being
rel9's ([runs/release_2_3_rebuild.rst](runs/release_2_3_rebuild.rst)). `make area-report`
gives the standard-cell area of a layout by unit and class ([runs/area.rst](runs/area.rst)).

## Targets and results of release 2.3

Release 2.3 keeps every target of release 2.2, whose table follows, and adds the change's
own. Figures come from run rel11, the release run of both releases, unless the run column
says otherwise; its change repeated run t1's layout, and the change's record was written by
run s23 from t1.

| Target | Specification | Measured | Run (commit) |
| --- | --- | --- | --- |
| `THROTTLED` | set from the first cycle in which the queue holds `in_ready` low, cleared by writing 1 to bit 2, a set wins, core reset clears | every `STATUS` access of the twelve runs judged against `in_ready`; set, clear while full, clear after the drain, bits 0 and 2 alone, core reset with the bit set | rel11 (3a3b31a) |
| Every other output | release 2.2's in every cycle | release 2.2's twelve runs on the patched RTL: 11 pass, `backpressure` differs in one `STATUS` read, in bit 2 alone | bd1 (946013f) |
| Cells added, removed, resized, moved | 0 each | 0, 0, 0, 0 | rel11 (3a3b31a) |
| Nets rerouted | at most 40, as sign-off counts them | 31 (12 new, 6 tapped, 13 wired again) | rel11 (3a3b31a) |
| Layers | Metal1 to Metal4 and Via1 to Via3 alone | `frozen` passes: base layers, ports, pins, pin order, outline, clock tree and Via4 to TopMetal2 unchanged | rel11 (3a3b31a) |
| Start | release 2.2's routed layout | DEF sha256 and GDS digest equal rel9's before the change starts | rel11 (3a3b31a) |
| Power | at most 88.9 mW | 73.57 mW | rel11 (3a3b31a) |
| Core clock and hold | 6.667 ns, slack >= 0 | +0.259 ns and +0.060 ns, release 2.2's paths; into `core_read_data[2]` +0.545 ns, +0.592 ns through the read-back multiplexer (sign-off's parasitics) | rel11 (3a3b31a), s23 |
| Spare cells | every kind within 170 um of every site over the free spares | 15 used; largest distance 164.7 um (gate), 162.1 um (buffer) | rel11 (3a3b31a) |
| Abstract | release 2.2's | equal byte for byte (`rebuilt`) | rel11 (3a3b31a) |
| DRC with the kit's extra rules | clean | 0 markers over 862 rules (sign-off's `drc` outside a release, on the rebuilt t1; memories as black boxes, density not checked); the release run leaves the extra rules out, as for release 2.2 | d23 (6961b81) |
| Mutants, coverage | 85% and 70%; 90% | 93.3% and 90% with the patched bench alone (96.7% and 90% with the further bench, s23); 99.6% and 99.2% | rel11 (3a3b31a), s23 |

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

## Release 2.3 beside release 2.2

Release 2.2's figures come from run rel9 (3bbe6e2) and run s22, the same layout; release 2.3's
from run rel11 (3a3b31a), run s23 on the same layout (t1) and run k1, the own checks on it.
Release 2.2 beside release 2.1 is in [RELEASES.md](RELEASES.md).

| Figure | Release 2.2 | Release 2.3 |
| --- | --- | --- |
| Sign-off | `SIGNOFF PASS snowcap_ctr: 31 passed` | `SIGNOFF PASS snowcap_ctr_throttle: 32 passed` (lock and record compared) |
| Cells added, removed, resized, moved | (new base layout) | 0, 0, 0, 0 |
| Nets rerouted | (new base layout) | 31: 12 new, 6 tapped (old wiring kept, a branch added), 13 wired again (the used spares' tie nets and the mended pin's net) |
| Layers that changed | all | Metal1 to Metal4 and Via1 to Via3; Via4 to TopMetal2, the base layers, pins and clock tree unchanged |
| Spares used, by kind | none | 15: 1 gate (enable tied high), 2 flops, 1 NAND2, 3 inverters, 1 AOI21, 1 OAI21, 1 MUX2, 5 buffers, in b1_07, b1_14, b1_15, b1_16 and b2_23 |
| Largest distance from a site to a free spare | gate 164.7, flop 148.0, NAND2 152.0, NOR2 152.8, inverter 158.6, AOI21 155.8, OAI21 157.2, XOR2 157.0, MUX2 154.1, buffer 154.3, delay 157.2 um | the same but the buffer's, 162.1 um; all within 170 um |
| Setup slack, worst | +0.259 ns (func, slow, `u_reg_port.access_address[0]` to `u_reg_port.core_read_data[19]`) | +0.259 ns, the same path |
| Path into `core_read_data[2]` | not reported by sign-off | +0.545 ns, +0.592 ns through the read-back multiplexer (s23's parasitics, `make throttle-path-report`) |
| Hold slack, worst | +0.060 ns (shift, fast, `rst_n` to its synchronizer); +0.080 ns in func | the same, on the same paths |
| Power at the workload | 73.53 mW | 73.57 mW; the used cluster's gate and four flops, now clocked in every cycle, draw 34 uW |
| Clock latency, skew, port skew, slew | 2.489, 0.202, 0.120 ns, 102 ps | the same |
| IR drop | 0.079% and 0.075% | the same |
| Mutants, coverage | 93.3% and 90%; 99.6% and 99.0% | 93.3% and 90% (96.7% with the further bench, s23); 99.6% and 99.2% (patched bench) |
| Views | LEF, Liberty of sp6 | the same LEF; Liberty of t1 (`views/snowcap_ctr_2_3_*.lib`) |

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

Release 2.3 hands over the same views built from its changed layout by `make throttle-views`
into `build/throttle/main/views/`, with its constraints. Its abstract equals release 2.2's byte
for byte, so the committed `views/snowcap_ctr.lef` serves both; its Liberty models are
`views/snowcap_ctr_2_3_slow_1p08V_125C.lib` and `views/snowcap_ctr_2_3_fast_1p32V_m40C.lib`, and
the list of the spares that it uses is `views/snowcap_ctr_spares_used.csv`, which the spare
map marks. The software note of release 2.3 is in the integration notes, section Release 2.3
views.

## Closed and open

Release 2.3's function is release 2.2's with `THROTTLED`; its RTL, model, testbench and
constraints are patches in `eco/` on release 2.2's, which stay as they are, so that make
rebuilds release 2.2's layout.

Closed for release 2.3: the bit in the specification, the interface (register map, the
section Status, the requests that meet) and the releases section; the patches of RTL, model,
testbench and constraints; the bench runs that set the bit against `in_ready`, clear it while
full and after the drain, write bits 0 and 2 alone and reset the core with the bit set, with
coverage and mutants on the patched RTL and ten faults planted by hand in the new logic, all
caught; release 2.2's runs on the patched RTL, one differing in `STATUS` bit 2 alone (bd1), and
that check failing on the patched bench with release 2.2's RTL (bd2); `make release-2-2` with
the digests of rel9's DEF and GDS, which the change's start checks; the mapping onto spares,
timed before any wiring (t1); the metal-only routing with every other wire held (t1); the
constraints that leave out the used spares; the spare report and map with the used spares,
seen failing on a used spare left off the list and on a free spare with a load (k1); the
change's sign-off configuration with its frozen table and goals; every own check on the
changed layout (k1); the views, with the abstract equal to release 2.2's; the picture; findings
Y1 to Y5 of the design review, each with its run; the record of s23's figures; DRC with the kit's extra rules on the
changed layout (d23); CI (run ci22 at 3a3b31a, 565 s, on a clean clone with an empty HOME);
the release run rel11, after rel10 had failed the list of used spares on its header, which
named the run (3a3b31a writes a header that names none, and run t2 showed the change the
same under another run name).

Open: nothing. `signoff/pending` does not exist, since the release run left no item
open. The README's figures come from rel11 and, where a run column names it, from s23, t1,
k1, bd1, d23 or the runs of [runs/throttle.rst](runs/throttle.rst) and [runs/spares.rst](runs/spares.rst).

Known weaknesses of release 2.3, each left as it is:

- The plan and the review preferred the clusters at the west end of the band, beside the
  register port's pins. The register port's local decode and the almost-full flag lie near
  x = 2,350 um, so the mapping, which takes the nearest cluster whose gate can be taken within
  the bound, took b2_23 at the north-east corner, 1.1 mm away, where a west corner is 2.3 mm.
- Sign-off proves the layout against release 2.2's synthesized netlist with the patch, not
  against a whole synthesis of the patched RTL, whose timing loop multiplier no proof against
  the layout decided (run q1, 20 registers undecided); the rtl check proves the layout
  against the patched RTL, 442 of 37,440 compare points in the acquisition unit on random
  cycles, as for release 2.2.
- Five spare buffers carry connections of over 250 um; the buffers' largest distance over the
  free spares rose to 162.1 um, and one used spare (b1_07's buffer) lies 1.2 mm west of the
  rest, beside `access_wdata[2]`'s wire.
- The routing stage joins a tapped net's branch to its old wiring mid-segment, with no node
  written at the joint; extraction and LVS joined every pin (s23), and DRC with the kit's
  extra rules found no marker (d23).
- The constraints name the used spares, and the map and list mark them; a further change
  must add its own spares to both.
- The held bench's timing of register requests assumes a 6.667 ns clock, where the simulator
  applies 6.668 ns; the new monitor times clock edges as they come.
- `make release-2-2` was not run, since the release run rebuilds release 2.2 from this
  commit's files and compares its layout with the same digests.
- The weaknesses of release 2.2 hold for release 2.3 too.

## Release 2.2: closed and open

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
1.0's twelve bench runs on this RTL (`make bench-1-0`); it then builds release 2.3's change on
that layout with its views, runs the change's sign-off and the own checks on the changed layout,
and fails when any of these items fails. `make signoff SIGNOFF_FLAGS=--release` is the release run. `make views` builds the views alone and `make checks-views` checks them.
`make releases-1` rebuilds and signs off releases 1.0 and 1.1 at their commit and compares
their layouts with the release's, as `make release-2`, `make release-2-1` and `make release-2-2` do
for releases 2.0, 2.1 and 2.2. `make flow-power POWER_STAGE=placed` (or `final`) estimates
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
