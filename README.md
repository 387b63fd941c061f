# Snowcap-CTR

Snowcap-CTR (`snowcap_ctr`) is the carrier and timing recovery block of a satellite return-link
burst demodulator. It takes time-interleaved MF-TDMA carriers from the channelizer, recovers
symbol timing with a Farrow interpolator and a Gardner loop and carrier phase with a
decision-directed QPSK and 8PSK loop, seeds each burst from its preamble, and hands 32-bit soft
symbols to the LDPC decoder. It is one flat block on IHP SG13G2 with seven SRAMs, with its core
clock at 150 MHz (6.667 ns) and ten carriers sharing 75.0 Msym/s, and it draws 72.5 mW at
the sustained workload against a budget of 88.9 mW.

![Routed layout of snowcap_ctr, release 2.1](doc/images/snowcap_ctr_routed.png)

The picture shows run w3, the layout of release 2.1, after detailed routing and the timing ECO
stage: the preamble memories on the north edge, the descriptor, result and queue memories on
the south edge, and the register file's region in the middle of the band, at the places, pins
and grid of releases 1.0 and 2.0 (`make picture FLOW_RUN=w3`, scaled with ImageMagick).

**Release 2.1** brings the 150 MHz grade within release 1.1's power budget of 88.9 mW, with
release 2.0's function, testbench, outline, pins and grid. Its RTL is frozen at 28a1910: the
low-activity registers, the acquisition outside acquiring slots, the slot stages in cycles
that carry no used value and the converter in unused free cycles are clocked through gates,
and the clock tree's leaves aim at the clock pins' limit again. **Release 2.1** is commit
35a1fcb. Run rel8, `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of that commit
beside the locked limits, ended `SIGNOFF PASS snowcap_ctr: 31 passed` (frozen, levels and
faults not applicable), with the lock and the committed `runs/signoff.csv` compared and all
three goals met (`power_mw` 72.54, `period_ns` 6.667, `bench_msym_per_s` 75.0); every one of the
project's own checks passed, and release 1.0's twelve bench runs passed on this RTL, in 37
minutes. Release 2.1 is signed off. Its routed DEF equals that of run w3 byte for byte. The
record is [runs/recovery.rst](runs/recovery.rst).

Releases 1.0, 1.1 and 2.0 are described in [RELEASES.md](RELEASES.md). `make releases-1`
rebuilds releases 1.0 and 1.1 from da23b42 and `make release-2` rebuilds release 2.0 from
26170c9, each in a worktree under `build/`, with its release run and its routed DEF compared
byte for byte. Run rb3 rebuilt release 2.0 so: `SIGNOFF PASS snowcap_ctr: 30 passed`, every own
check passed, and its DEF and GDS digest equal to release 2.0's (runs/recovery.rst).

## Targets and results of release 2.1

Figures come from run rel8 unless the run column says otherwise. Run rel8 is `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of 35a1fcb beside the locked limits: the flow to GDS, the hand-off views, the whole `signoff run signoff/snowcap_ctr.toml --release`, the project's own checks, and release 1.0's twelve bench runs on this RTL. Its routed DEF equals that of run w3 (`make flow views FLOW_RUN=w3` at 16083a7), and runs/signoff.csv was recorded from w3 by run s21, whose figures rel8 repeated. Records are in
[runs/](runs/README.rst); the power recovery's runs are in [runs/recovery.rst](runs/recovery.rst).

| Target | Specification | Measured | Run (commit) |
| --- | --- | --- | --- |
| Power at the workload | at most 88.9 mW (goal `power_mw`) | 72.5 mW at the typical corner over the throughput's window (clock trees 11.49 mW, memories 1.22 mW) | rel8 (35a1fcb) |
| Core clock, slow corner, OCV, extracted | 6.667 ns, setup slack >= 0 | +0.325 ns, worst over both modes and all corners (func, slow, `u_regfile.g_read[2].held[151]` to `u_reg_port.core_read_data[0]`); goal `period_ns` 6.667 met | rel8 (35a1fcb) |
| Hold, fast corner | slack >= 0 | +0.070 ns (shift, fast, `rst_n` to its synchronizer); +0.076 ns in func (`reg_wdata[5]` to `held_wdata[5]`) | rel8 (35a1fcb) |
| Register-port clock | 20 ns, asynchronous to the core | crossings listed and bounded at 6.667 ns; `crossings`, `constrained`, `exceptions` pass | rel8 (35a1fcb) |
| Scan shift | 25 MHz, modes func and shift | both modes timed at slow, typical and fast (`slack`, 42 items); all eight chains (11,947 flops) shift in simulation of the routed netlist | rel8 (35a1fcb) |
| Uncertainty | 225 ps setup, 50 ps hold | in the SDC; `sdc` passes | rel8 (35a1fcb) |
| Port budgets | 3.0 ns, 3.4 ns, 11 ns | from the mean clock arrival; `sdc` and `clocks` pass | rel8 (35a1fcb) |
| Sustained workload | 75.0 Msym/s; goal at least 74.99 | 75.0 Msym/s (`bench_msym_per_s`), 2,335 data symbols delivered bit-exact against the model | rel8 (35a1fcb) |
| Loop bound | 20 cycles | write-back 14, 17 and 19 cycles after the read on ports 0, 1 and 2, and the acquisition group at port 2's write-back, asserted on every read and write-back of every run | rel8 (35a1fcb) |
| Cells | about 32,000, ceiling 64,000 | 48,047 after synthesis | rel8 (35a1fcb) |
| Outline | 4:1 at 52%, fixed at RTL freeze | core 3517.92 x 880.74 um (51.76% at the floorplan), die 3538.08 x 903.42 um, as release 1.0 | rel8 (35a1fcb) |
| Edges | channelizer north, decoder south, register port and clocks west | 166 signal pins at release 1.0's places and layers, in the abstract too | rel8 (35a1fcb) |
| Layers | Metal1 to Metal5 and TopMetal1 | `routing` passes with TopMetal1 as the top layer | rel8 (35a1fcb) |
| Static IR drop | 3% per rail | 0.096% (VDD, 1.15 mV) and 0.080% (VSS, 0.96 mV), fed only where the chip's TopMetal2 straps cross the block's TopMetal1 stripes | rel8 (35a1fcb) |
| Register file | gated per write, in its region | 40 clock gates for 10 entries x 4 groups, each opened by its own port's write (the acquisition group's by its own flag); all its cells inside the region | rel8 (35a1fcb) |
| Clock tree | IHP fanout limit of 8 | clk: registers 2.328 to 2.488 ns, memories 2.339 to 2.434 ns (own check, extracted, slow corner, no derates); `clocks` passes (latency 2.522 ns, skew 0.179 ns, port skew 0.090 ns, slew 105 ps against 150); reg_clk: registers 1.110 to 1.149 ns | rel8 (35a1fcb) |
| DRC and LVS | clean | DRC: 0 markers (rel8, without the kit's extra rules, which a release run of this size leaves out; s21 ran them, 862 rules, 0 markers); LVS passes; router violations 0; antenna passes | rel8, s21 (35a1fcb, 561de8b) |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 90% with the held bench alone (96.7% and 90% with the extra bench, run f21) | rel8 (35a1fcb) |
| Coverage | 90% of lines and branches | 99.6% and 99.0% | rel8 (35a1fcb) |
| Hand-off views | GDS, netlist, Liberty slow and fast, LEF, SPEF, SDC | built by `make views`; `rebuilt` proves the committed LEF and Liberty current; own views check passes (Liberty within 4.1 ps of flat timing at the slow corner, 2.5 ps at the fast one) | rel8 (35a1fcb) |
| Release 1.0's bench runs on this RTL | all twelve pass | all twelve pass at 6.667 ns (`bench_1_0: 0`); b21 in the working tree | rel8 (35a1fcb) |

The throughput is the workload run's count of accepted input symbols per microsecond with
`in_ready` high over its measurement window. The same window gives the activity for the power
figure. Every delivered word of every run is compared with the bit-exact model.

## Release 2.1 beside release 2.0

Release 2.0's figures come from run rel7 (26170c9), and its power by class and unit from run
r20, the same layout (rel8 and s21 for release 2.1). Power by class and unit is sign-off's
per-instance table sorted by `scripts/power_table.py`, which counts each logic cell to the
units that it feeds.

| Figure | Release 2.0 | Release 2.1 |
| --- | --- | --- |
| Sign-off | `SIGNOFF PASS snowcap_ctr: 31 passed` | `SIGNOFF PASS snowcap_ctr: 31 passed` (lock and record compared) |
| Power at the workload | 98.42 mW | 72.5 mW |
| Flip-flops behind a gate, clocked from the port | 29.87, 27.20 mW | 34.06, 7.90 mW |
| Clock trees (sign-off's clock figure), clock gates | 17.12, 0.46 mW | 11.49, 0.70 mW |
| Logic, memories | 22.98, 1.22 mW | 17.84, 1.22 mW |
| Register file, Farrow interpolator, converter | 16.91, 9.11, 9.05 mW | 14.54, 9.16, 5.89 mW |
| Acquisition, timing loop, input stage | 8.58, 8.56, 6.53 mW | 2.66, 7.08, 5.73 mW |
| Carrier loop, derotator, burst control | 5.86, 4.99, 4.70 mW | 4.97, 3.10, 4.90 mW |
| Symbol queue, other memory wrappers, register port | 3.29, 2.60, 1.36 mW | 2.23, 0.68, 0.60 mW |
| Setup slack, worst | +0.280 ns (`u_input.capture_memory[0]` to preamble memory 1) | +0.325 ns, worst over both modes and all corners (func, slow, `u_regfile.g_read[2].held[151]` to `u_reg_port.core_read_data[0]`) |
| Hold slack, worst | +0.087 ns (fast, register file to register file) | +0.070 ns (shift, fast, `rst_n` to its synchronizer); +0.076 ns in func (`reg_wdata[5]` to `held_wdata[5]`) |
| Cells after synthesis, flip-flops, clock gates | 48,679, 11,933, 74 | 48,047, 11,947, 127 |
| Cell area | 1.2286 mm2 | 1.2061 mm2 |
| IR drop at the feed points | 0.098% (1.17 mV) | 0.096% (1.15 mV) |
| Clock latency, skew, port skew, slew | 2.223, 0.169, 0.074 ns, 67 ps | 2.522, 0.179, 0.090 ns, 105 ps |
| Workload | 75.0 Msym/s, 2,335 data symbols | 75.0 Msym/s, 2,335 data symbols |
| Mutants, coverage | 93.3% and 90%; 99.6% and 99.0% | 93.3% and 90% (the held bench; known survivors only); 99.6% and 99.0% |
| Register-port race runs (hits) | `desc_race` 3 of 8, `result_poll` 4 of 6, `grant_block` 4 of 20; `desc_idle` worst 7.5 `reg_clk` cycles | the same |
| Views | LEF, Liberty slow and fast | the same LEF but the gate areas of 22 inputs; Liberty of w3 |

The power fell by 25.88 mW: 1.86 mW from the clock tree's slew aim (run tree1), 7.03 mW
from gating the low-activity registers and holding the converter's input (g1), 9.87 mW from
gating the acquisition by the acquiring slot (a1) and 7.12 mW from gating the slot stages and
the converter (w1), each at sign-off. Reading only the used fields of the register file gave
nothing, since synthesis already builds only those.

## Hand-off

Release 2.1 hands over the views that `make views` builds into `build/flow/main/views/` from the
routed layout, and `make signoff` builds them before the sign-off run: the merged GDS, the
routed netlist with and without supply pins, Liberty models at slow_1p08V_125C and
fast_1p32V_m40C, each written in a session with only its corner loaded, the LEF abstract in the
floorplan's pin order, SPEF at max and min RC, and the SDC of both modes. The LEF and both
Liberty files are committed in `views/`. The [integration notes](doc/integration.rst) give the
outline, pins, power and the chip grid's feed points, clocks, resets, port timing and scan for
the chip team.

Release 2.1's abstract equals release 2.0's in its pins, shapes, obstructions and supplies. It
differs in the `ANTENNAGATEAREA` of 22 inputs, which repair chose again on the new netlist
(`clk` 0.9672 to 3.8688 um2, `reg_clk` 0.9672 to 1.9344, `scan_mode` 1.6159 to 1.9344,
`out_ready` and `reg_req` 0.7254 to 0.3146, and 17 other inputs between 0.1092 and 0.3146 um2).
A chip that placed release 2.0's abstract takes release 2.1's without moving a wire; its antenna
check must be run again. The Liberty models are new, and the timing models now time the inputs
of a gate one by one, as sign-off's timer does.

## Closed and open

Release 2.1's RTL is frozen at 28a1910. Its function is release 2.0's: the testbench, model and
cases are unchanged, and every run of the bench passes with each delivered word and register
read compared with the model. The outline, memory places, pins, grid, feed points and
decoupling are release 2.0's.

Closed for release 2.1: the flow's power estimate by unit and by class with the workload's
activity, compared with sign-off's table of release 2.0 ([runs/power.rst](runs/power.rst)); the
power goal in the configuration; the gated load registers of the register port, the memory
wrappers and the symbol queue; the acquisition gated by the acquiring slot, with its fields as
a fourth register-file group and the register-file gating check extended to four groups; the
slot stages, the derotator's multiply inputs and the converter gated by the cycles whose values
are used; the acquisition check, seen failing on release 2.0's RTL; the tree's slew aim; the
timing models timed as sign-off times them; findings W1 to W4 of the design review, each with
the run that covers it; the layout to GDS with its picture and views; the project's own checks
on it; release 1.0's twelve bench runs on this RTL; `make release-2` and its run rb3; CI (run
ci15 at 21f04ae, 869 s, and ci16 at 866dde2, 867 s, each on a clean clone with an empty HOME); the record of s21's figures and the
release run rel8.

Open: nothing. `signoff/pending` does not exist, since the release run left no item open. The
README's figures come from rel8 and, where a run column names it, from w3, s21, b21, f21 or the
runs of [runs/recovery.rst](runs/recovery.rst).

Known weaknesses of release 2.1, each left as it is:

- The flow's estimate reads the flip-flops' internal power at about 0.6 times sign-off's, since
  it counts the cells' unconditioned power groups only where no state group applies, so it
  judges flip-flop changes by their direction and sign-off gives the figure
  ([runs/power.rst](runs/power.rst)).
- The extra bench `tests/entry_window_tb.sv` catches one mutant that the held testbench no
  longer reaches (`slot_wr2_en` stuck at 1 in `rf_in_flight`): a seed post inside an update is
  no longer overwritten by the slot's write-back. An extra bench does not count at a release.
- The clock trees' insertion delay rose from 2.22 to 2.52 ns with the wider slew aim, and the
  register port's tree on `reg_clk` from 0.55 to 1.12 ns with its new gates.
- Burst control's quiet registers (about 45 flip-flops, about 0.1 mW) are still clocked in every
  cycle.
- That release 2.1's outputs equal release 2.0's in every cycle rests on the bench's runs. An
  equivalence run of release 2.0's netlist against the frozen RTL (eq21) stopped at a memory's
  address pin, which the checker compares in every cycle, and was not pursued.
- Three mutants survive the held bench, all known from release 2.0: the queue memory's block
  input, `capture_pending` without reset and the first slot's snapshot select.
- The testbench is held as release 1.1 left it and reads its cases from
  `build/eco/src/tests/cases`, so `make bench-data` copies `tests/cases` there before every run
  that simulates it.
- The weaknesses of release 2.0 in [RELEASES.md](RELEASES.md) that concern the bench, the model
  and the register port's race runs hold for release 2.1 too.

## Using the repository

`make test` is the test command and the CI sequence: it checks that the cases are current,
tests the GDS digest, sweeps the converter model, runs the sign-off function checks (bench, coverage, mutants), and
takes the flow through placement with the floorplan check, equivalence of the placed netlist
with the RTL and the early sign-off run. `make signoff` rebuilds the layout to GDS, builds the
hand-off views, runs the whole sign-off command and the project's own checks, and runs release
1.0's twelve bench runs on this RTL (`make bench-1-0`); `make signoff SIGNOFF_FLAGS=--release`
is the release run. `make views` builds the views alone and `make checks-views` checks them.
`make releases-1` rebuilds and signs off releases 1.0 and 1.1 at their commit and compares
their layouts with the release's. `make flow-power POWER_STAGE=placed` (or `final`) estimates
a stage's power at the workload by class and by unit, with each unit's clock duty
([runs/power.rst](runs/power.rst)). The flow's last stage, `make flow-eco-timing`, times the routed
layout on sign-off's corner parasitics and sizes up cells on paths below its margin. The ECO flow for
the next functional change on a routed layout is `make eco ECO_DESIGN=FILE` (`flow/eco.mk`:
synthesis of the changed RTL, patch, placement among locked cells, routing and GDS in
`build/eco/eco`), with `make eco-views` and `make eco-picture`. The testbench, held unchanged
from release 1.1, reads its cases from `build/eco/src/tests/cases`, so `make bench-data` copies
`tests/cases` there first. Other targets are `make bench`, `make function`, `make cases`, `make
flow` (to GDS and the routed picture), `make checks` and `make sweep`.

`make checks-acquisition`, one of `make checks`, simulates the RTL with the held testbench and
a checker bound into `ctr_acquisition`, and fails when an acquisition stage is clocked in a slot
that does not acquire, or not clocked in one that does
([runs/acquisition_gating.rst](runs/acquisition_gating.rst)). `make release-2` rebuilds and
signs off release 2.0 at its commit and compares its layout with the release's, as `make
releases-1` does for releases 1.0 and 1.1.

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
| `flow/` | floorplan, scan, placement, clock tree, routing, GDS and view scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits, the grid's feed points and the pending list when there is one |
| `runs/` | run table and records |
| `views/` | the LEF abstract and Liberty models handed to the chip, generated by `make views-commit` |
| `tools/` | tool include, synthesis script, hooks, versions |
