# Snowcap-CTR

Snowcap-CTR (`snowcap_ctr`) is the carrier and timing recovery block of a satellite return-link
burst demodulator. It takes time-interleaved MF-TDMA carriers from the channelizer, recovers
symbol timing with a Farrow interpolator and a Gardner loop and carrier phase with a
decision-directed QPSK and 8PSK loop, seeds each burst from its preamble, and hands 32-bit soft
symbols to the LDPC decoder. It is one flat block on IHP SG13G2 with seven SRAMs, with its core
clock at 150 MHz (6.667 ns) and ten carriers sharing 75.0 Msym/s. Its `STATUS` bit 2,
`THROTTLED`, tells the host whether the symbol queue has held the channelizer back. Release 3.1
fits the block in a die of 3,255.84 by 831.60 um (2.708 mm2), where it draws 74.5 mW at the
sustained workload against a budget of 88.9 mW and carries 82 clusters of spare cells for
metal-only changes.

![Routed layout of snowcap_ctr, release 3.1](doc/images/snowcap_ctr_routed.png)

The picture shows run fx3, the layout of release 3.1, after detailed routing and the timing ECO
stage: the preamble memories at the east end of the north edge, the descriptor and result
memories at the west end and the queue memories at the east end of the south edge, and the
register file's region in the middle of the band (`make picture FLOW_RUN=fx3`, scaled with
ImageMagick). The spare clusters are marked on the placed layout in
[doc/images/snowcap_ctr_spares.png](doc/images/snowcap_ctr_spares.png).

**Release 3.1** is release 3.0 with three functional faults and one gap in its shift timing
repaired, laid out once more from RTL in release 3.0's outline, with its pins, feed points,
spare recipe and targets. The symbol queue now hands the decoder at most one word every two
cycles, as the interface states, also with `out_ready` held high. `ENTRY` reads and seed posts
get a port-2 window within 20 and 41 core cycles under any input pattern, where one input
bubble a round at a fixed place could hold them back for as long as the pattern lasted. A host
seed posted while the carrier loop's update is in flight computes its sequence value from the
`ack` that the update will write, so the update can no longer cancel both it and acquisition's
seed. The shift constraints time `scan_en` to every scan-enable pin with the tester's budget,
and the timing models carry its arcs. The testbench has a run for each fault, each failing on
release 3.0's RTL, and the interface and specification state what release 3.1 does
([runs/release_3_1.rst](runs/release_3_1.rst)).
**Release 3.1** is commit ea6cfe8. Run rel14, `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of that commit beside the locked limits, ended `SIGNOFF PASS snowcap_ctr: 31 passed` (frozen, levels and faults not applicable), with the lock and the
committed `runs/signoff.csv` compared and every goal met (`die_area_um2` 2,707,557,
`core_width_um` 3,235.68, `core_height_um` 808.92, `power_mw` 74.50, `period_ns` 6.667,
`bench_msym_per_s` 75.0). Every one of the project's own checks passed, the floorplan check
and the spare report among them, and the earlier releases' bench runs passed with the one
allowed difference, in 43 minutes. Release 3.1 is signed off. Its routed DEF equals that
of run fx3 byte for byte (sha256 `0c31e8d7463a...`, in `runs/release_3_1.sha256`). The release
run before it, rel13 at 443f276, passed sign-off on the same layout but failed two own checks:
the acquisition gating check asked a run without bursts for an acquiring slot, and the views
check refused the timer's warning on the shift mode's generated `reg_clk`.

Releases 1.0 to 3.0 are described in [RELEASES.md](RELEASES.md). `make releases-1` rebuilds
releases 1.0 and 1.1 from da23b42, `make release-2` release 2.0 from 26170c9, `make
release-2-1` release 2.1 from 35a1fcb, `make release-2-2` release 2.2 from 3bbe6e2 and `make
release-2-3` releases 2.2 and 2.3 from 3a3b31a, each in a worktree under `build/`, with its
release run and its routed DEF and GDS digest compared with the release's. `make release-3-0`
does the same for release 3.0 from 88848e3 with rel12's digests, and `make release-3-1` for
release 3.1 from ea6cfe8 with rel14's; neither was run on its own, since rel12 and rel14 are
those runs on a clean checkout. `make release-3-0` runs release 3.0's own scripts at its own
commit, at four threads. Run rr23 ran `make
release-2-3` on its own in 48 minutes: `SIGNOFF PASS snowcap_ctr: 30 passed` and `SIGNOFF PASS
snowcap_ctr_throttle: 31 passed` (lock not compared in the worktree), every own check passed,
and both DEFs and both GDS digests equal to release 2.3's, release 2.2's being rel9's
([runs/release_2_3_rebuild.rst](runs/release_2_3_rebuild.rst)). The change's full DEF sha256
and its GDS digest were taken from run r23p, whose DEF matched the 12 digits that release 2.3's
record gave.

## Targets and results of release 3.1

Figures come from run rel14 (ea6cfe8), the release run, unless the run column says otherwise.
Its layout equals run fx3's, on which run fs1 ran the whole sign-off with the kit's extra DRC
rules.

| Target | Specification | Measured | Run (commit) |
| --- | --- | --- | --- |
| Die area | at most 2.72 mm2 (goal `die_area_um2`) | 2,707,557 um2: die 3,255.84 x 831.60 um | rel14 (ea6cfe8) |
| Outline | core of 4:1 in whole rows and sites | 214 rows of 6,741 sites, core 3,235.68 x 808.92 um (goals `core_width_um`, `core_height_um`) | rel14 (ea6cfe8) |
| Power at the workload | at most 88.9 mW (goal `power_mw`) | 74.50 mW at the typical corner over the throughput's window | rel14 (ea6cfe8) |
| Core clock, slow corner, OCV, extracted | 6.667 ns, setup slack >= 0 | +0.188 ns, worst over both modes and all corners (func, slow, `u_reg_port.access_address[4]` to `u_reg_port.core_read_data[10]`); goal `period_ns` 6.667 met | rel14 (ea6cfe8) |
| Hold, fast corner | slack >= 0 | +0.095 ns (func and shift, fast, `u_regfile.g_entry[6].acquisition_value[112]` to another entry's scan input) | rel14 (ea6cfe8) |
| Register-port clock | 20 ns, asynchronous to the core | crossings listed and bounded at 6.667 ns in func; `crossings`, `constrained`, `exceptions` pass | rel14 (ea6cfe8) |
| Scan shift | 25 MHz, modes func and shift | both modes timed at slow, typical and fast, `scan_en` to every scan-enable pin with the tester's 16 ns (setup slack +14.39 ns at slow); all eight chains (12,400 flops, 328 of them spares) shift in simulation of the routed netlist | rel14 (ea6cfe8) |
| Uncertainty and port budgets | 225 ps setup, 50 ps hold; 3.0, 3.4 and 11 ns; 40% of the period in shift | in the SDC; `sdc` and `clocks` pass | rel14 (ea6cfe8) |
| Sustained workload | 75.0 Msym/s; goal at least 74.99 | 75.0 Msym/s (`bench_msym_per_s`), 2,335 data symbols delivered bit-exact against the model | rel14 (ea6cfe8) |
| Output rate | at most one word every two cycles | no two transfers in consecutive cycles in any of the twelve runs; `output_spacing` on both clock parities | rel14 (ea6cfe8) |
| Port-2 windows | every access completes under any input | `ENTRY` reads and seed posts of every carrier behind one bubble a round at every stream position, and under random bubbles, each within 3.5 `reg_clk` + 26 `clk` (read) or 46 `clk` (post) at the pins (`port2_window`) | rel14 (ea6cfe8) |
| Seeds | the update in flight cannot cancel a seed | host seed B posted against the carrier loop's `ack` in flight taken by every data symbol, with `seq` and `ack` as the model gives them (`seed_ack`) | rel14 (ea6cfe8) |
| `THROTTLED` | as release 2.3 | every `STATUS` access of the twelve runs judged against `in_ready` by the testbench | rel14 (ea6cfe8) |
| Loop bound | 20 cycles | write-back 14, 17 and 19 cycles after the read on ports 0, 1 and 2, and the acquisition group at port 2's write-back, asserted on every read and write-back of every run | rel14 (ea6cfe8) |
| Edges and pin order | release 2.3's edges, layers and order | 166 signal pins: 31 north (Metal2), 34 south (Metal2), 101 west (Metal3), each edge in release 2.3's order (floorplan check and views check) | rel14 (ea6cfe8) |
| Layers | Metal1 to Metal5 and TopMetal1 | `routing` passes with TopMetal1 as the top layer | rel14 (ea6cfe8) |
| Static IR drop | 3% per rail | VDD 0.10% (1.24 mV, fed at five chip straps), VSS 0.09% (1.03 mV, fed at four) | rel14 (ea6cfe8) |
| Register file | gated per write, in its region | 40 clock gates for 10 entries x 4 groups, each opened by its own port's write; all its cells inside the region, 1,085.76 x 531.36 um in the middle of the band | rel14 (ea6cfe8) |
| Spare cells | recipe with two gates a cluster, every kind within 170 um of every site, the gates also with any one gate taken | 82 clusters of 42 cells, complete, tied, chained and clocked; largest distance 145.0 um (gate), 162.1 um (gate, one taken) | rel14 (ea6cfe8) |
| DRC and LVS | clean | DRC: 0 markers (rel14, without the kit's extra rules, which a release run of this size leaves out; fs1 ran them on the same layout, 0 markers); LVS passes; router violations 0; antenna passes | rel14 (ea6cfe8) |
| Mutants, coverage | 85% and 70%; 90% | 96.7% and 90% with the testbench alone; 99.8% of lines and 99.3% of branches | rel14 (ea6cfe8) |
| Hand-off views | GDS, netlist, Liberty slow and fast, LEF, SPEF, SDC | built by `make views`; `rebuilt` proves the committed LEF and Liberty current; the own views check passes (322 port checks within 2.9 ps of flat timing, `scan_en` among them) | rel14 (ea6cfe8) |
| Earlier releases' bench runs | release 1.0's and 2.2's runs differ only in `STATUS` bit 2 of a read after the queue was almost full | release 1.0's twelve runs pass on the testbench; on release 2.2's bench, `backpressure` of release 1.0's and of release 2.2's runs differs in bit 2 of one read alone, and the other 22 pass (`bench_1_0: 0`) | rel14 (ea6cfe8) |

## Release 3.1 beside release 3.0

Release 3.0's figures come from its release run rel12 (88848e3), release 3.1's from rel14
(ea6cfe8), whose layout equals fx3's.

| Figure | Release 3.0 | Release 3.1 |
| --- | --- | --- |
| Sign-off | `SIGNOFF PASS snowcap_ctr: 31 passed` | `SIGNOFF PASS snowcap_ctr: 31 passed` |
| Die, core, rows | 3,255.84 x 831.60 um, 214 rows | the same |
| Cells after synthesis, flops | 48,102, 11,949 | 48,760, 12,072 |
| Standard-cell area | 1.2619 mm2 | 1.2789 mm2 (+1.3%) |
| Setup slack, worst | +0.210 ns (`access_address[2]` to `core_read_data[0]`) | +0.188 ns (`access_address[4]` to `core_read_data[10]`) |
| Hold slack, worst | +0.087 ns | +0.095 ns |
| Shift mode | `scan_en` held at 1, untimed | `scan_en` timed to every scan-enable pin, setup slack +14.39 ns |
| Timed endpoints | 61,641 | 74,620 (the shift mode times the functional paths too) |
| Power at the workload | 73.56 mW | 74.50 mW |
| Clock latency, skew, port skew, slew | 2.411, 0.215, 0.105 ns, 100 ps | 2.371, 0.245, 0.129 ns, 101 ps |
| IR drop, VDD and VSS | 0.12% and 0.21% | 0.10% and 0.09% |
| Wire length | 4.691 m | 4.790 m |
| Global route, entries over adjusted capacity | 93 (no overflow) | 27 (no overflow) |
| Router DRC, sign-off DRC | 0, 0 | 0, 0 (0 with the extra rules, fs1) |
| Mutants, coverage | 93.3% and 90%; 99.6% and 99.2% | 96.7% and 90%; 99.8% and 99.3% |

## Hand-off

Release 3.1 hands over the views that `make views` builds into `build/flow/main/views/` from
the routed layout, and `make signoff` builds them before the sign-off run: the merged GDS, the
routed netlist with and without supply pins, Liberty models at slow_1p08V_125C and
fast_1p32V_m40C, each written in a session with only its corner loaded and with `scan_en`
free, so that they carry its arcs, the LEF abstract in the floorplan's pin order, SPEF at max
and min RC, and the SDC of both modes. The LEF and both Liberty files are committed in
`views/`, with the spare map `views/snowcap_ctr_spares.csv`. The abstract keeps release 3.0's
outline and every pin's place, layer and order ([doc/integration_pins.rst](doc/integration_pins.rst));
only the pins' antenna gate areas change. The chip feeds VDD at five of its TopMetal2 straps
and VSS at four over the block. In the shift constraints `reg_clk` is generated in phase with
`clk`, and the chip's scan patterns must capture the two clocks in separate cycles. The
[integration notes](doc/integration.rst) give the outline, pins, power and feed points,
clocks, resets, port timing, scan and the spare clusters for the chip team.

## Closed and open

Closed for release 3.1: output words at most one every two cycles, with a check of every
transfer in every bench run and the run `output_spacing` (finding F1); port-2 windows for
`ENTRY` reads and seed posts bounded at 20 and 41 core cycles under any input pattern,
derived in the specification and checked at the pins by the run `port2_window` for every
carrier and stream position (F2); host seeds against the carrier loop's `ack` in flight, with
the run `seed_ack` against the reference model (F3); `scan_en` timed in the shift mode to
every scan-enable pin at every corner and carried by the timing models (F4); each new run seen
failing on release 3.0's RTL (tb1); the interface's false acknowledge bound of a descriptor
access, now derived as 17 `reg_clk` cycles at 7.5 ns and 16 at 6.667 ns, with the
testbench's bound following it and seen failing on a bound of 7; the specification's
`almost_full` sentence; seven gaps of the interface (a sample may change until accepted, when
`in_ready` rises after a core reset, `reg_clk` at 50 MHz or slower and free to stop between
accesses, bits without a field read 0, `SEED_POST` ignores bits 31:4, and a request at a
register-port reset); the layout from RTL (fx3) at every target, with the timing ECO stage
making room among decap cells; the views, spare map, integration notes and pictures; rows F1 to
F4 of the design review; CI (runs ci26 at 57546c4, 689 s, ci27 at ea6cfe8, 537 s, and ci28 at fcedc1a, 517 s, each
on a clean clone with an empty HOME);
the record of the sign-off figures (rec2a, rec2b); the release run rel14, after rel13 had
failed two own checks on the checks' own faults.

Open: nothing. `signoff/pending` does not exist, since the release run left no item open. The
README's figures come from rel14 and, where a run column names it, from fx3, fs1, ci26 or the
runs of [runs/release_3_1.rst](runs/release_3_1.rst).

Known weaknesses of release 3.1, each left as it is:

- Setup slack fell from +0.210 to +0.188 ns and the power at the workload rose from 73.56 to
  74.50 mW: the repair adds 123 flops (78 held acquisition fields behind one gate, 40
  acknowledges and their carrier's read register) and 658 cells after synthesis.
- `scan_en`'s tree reaches the scan-enable pins through chains of repair buffers, about 9 ns
  at the slow corner, since the layout leaves its setup to the shift mode. The shift mode's
  24 ns behind the tester's budget still leave 14.39 ns.
- The shift constraints drop the hold relation from `reg_clk` into the core, and the chip's
  patterns must capture the two clocks in separate cycles; no pattern of the chip's was run.
- Sign-off takes twelve bench runs, so `frame`, `desc_race` and `desc_idle` left the list for
  the three new runs. They still run at every `make signoff` among release 1.0's and 2.2's
  runs (`make bench-1-0`), but not in CI.
- `desc_idle` reaches 8.5 `reg_clk` cycles against the new descriptor bound of 17, so no bench
  run exercises the round of fetches that sets it. The phase sweep that did (ack1) was not
  committed.
- `port2_window` waits on idle carriers only, so no run checks an `ENTRY` read raised while
  an update of the same entry is in flight beyond the entry-window bench.
- Global routing of fx3 ends with 27 entries over the adjusted capacity (release 3.0: 93), all
  with free tracks, so no overflow.
- `VSS` drops more than `VDD`, since it is fed at four chip straps.
- The metal-only flow's mapping settings (the `STATUS` decode focus, the endpoint
  `core_read_data[2]`), `make throttle-views-commit`'s file names and `make
  throttle-path-report`'s folder are still release 2.3's, and the mapping picks a cluster's
  flops without regard to which of its two gates clocks them. A next change must set them.
- The check of the earlier benches accepts no difference on the testbench, and does not read
  from the log that the queue had been almost full before the read.
- Three mutants survive (a memory's block input held at 1, `capture_pending` never reset, and
  `slot_start` inverted in the token select), as in release 3.0, and no test can catch them,
  since none changes an output.
- The area report puts every unnamed synthesis gate at the top level and uses the LEF's areas,
  which differ from Liberty's for `sg13g2_a22oi_1` and `sg13g2_sdfrbpq_2`.
- The testbench still reads its cases from `build/throttle/src/tests/cases`, the folder of
  release 2.3's patched copy.

## Using the repository

`make test` is the test command and the CI sequence: it checks that the cases are current,
tests the GDS digest and the area report on bad input, sweeps the converter model, runs the
sign-off function checks (bench, coverage, mutants), and takes the flow through placement with
the floorplan check, equivalence of the placed netlist with the RTL and the early sign-off run.
`make signoff` rebuilds the layout to GDS, builds the hand-off views, runs the whole sign-off
command, the project's own checks and the floorplan check, and the earlier releases' bench runs
on this RTL (`make bench-1-0`), and fails when any of these items fails. `make signoff
SIGNOFF_FLAGS=--release` is the release run. `make views` builds the views alone, `make
checks-views` checks them and `make views-commit` commits them with the pin table and the spare
map. `make flow-power POWER_STAGE=placed` (or `final`) estimates a stage's power at the
workload by class and by unit ([runs/power.rst](runs/power.rst)), and `make area-report` gives
a layout's standard-cell area by unit and class ([runs/area.rst](runs/area.rst)). The flow's
last stage, `make flow-eco-timing`, times the routed layout on sign-off's corner parasitics and
sizes up cells on paths below its margin. `make flow-pins` derives the pin places of the
outline from release 2.3's abstract, and `make flow-power-sources` writes sign-off's feed
points from the routed DEF.

The testbench reads its cases from `build/throttle/src/tests/cases`, where release 2.3's
patched copy kept them, so `make bench-data` copies `tests/cases` there first. `make
bench-1-0` runs release 1.0's twelve runs on the testbench, where each must pass, and release 1.0's and release 2.2's twelve on release
2.2's bench taken from 3bbe6e2 (its cases go to `build/eco/src/tests/cases`), where a run may
fail only on `STATUS` reads that differ in bit 2 alone, with the bit set
(`scripts/bench_differences.py`). `make bench-1-0-fault` runs it on a copy of the RTL that
reads `THROTTLED` back in bit 3, where it must fail ([runs/fold.rst](runs/fold.rst)).

`make checks-spares`, one of `make checks`, reads the spare cells from the routed layout, lists
each cluster's place and contents, fails unless every cluster is complete, tied, chained and
clocked as the specification states and every site lies within the distance bound of a spare
of each kind, gates also with any one gate taken, and fails when the committed spare map is
not the layout's. `make checks-spares-fault` runs it on faulty copies of the routed database,
where it must fail ([runs/spares_3_0.rst](runs/spares_3_0.rst)).

The metal-only flow of release 2.3 stays for the next change (`flow/throttle.mk`,
`flow/metal.mk`): `make change-src` copies the main line's sources into `build/change/src` with
the patches in `eco/`, a folder that the next change adds, and `make throttle` maps the changed
logic onto free spares, times it, wires only the changed nets with every other wire held and
streams the changed layout, starting from the main flow's routed layout, which must equal the
release named by `THROTTLE_BASE` (`release_3_1` by default, whose digests
`runs/release_3_1.sha256` and `.gds_digest` hold). Its start check passed on run fx3's layout
(st3) and failed on it against release 3.0's digests (st3f); release 3.0's layout is the main
line's at commit 2743464, where the flow starts from it (st2). It was not run further, since
there is no patch.
The ECO flow for a change that may add cells is `make eco ECO_DESIGN=FILE` (`flow/eco.mk`).

`make checks-acquisition`, one of `make checks`, simulates the RTL with the testbench and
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
| `tools/` | tool include, synthesis script, hooks, versions |
