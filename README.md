# Snowcap-CTR

Snowcap-CTR (`snowcap_ctr`) is the carrier and timing recovery block of a satellite return-link
burst demodulator. It takes time-interleaved MF-TDMA carriers from the channelizer, recovers
symbol timing with a Farrow interpolator and a Gardner loop and carrier phase with a
decision-directed QPSK and 8PSK loop, seeds each burst from its preamble, and hands 32-bit soft
symbols to the LDPC decoder. It is one flat block on IHP SG13G2 with seven SRAMs, with its core
clock at 150 MHz (6.667 ns) and ten carriers sharing 75.0 Msym/s. Its `STATUS` bit 2,
`THROTTLED`, tells the host whether the symbol queue has held the channelizer back. Release 3.0
fits the block in a die of 3,255.84 by 831.60 um (2.708 mm2), 15% smaller than the earlier
releases, where it draws 73.6 mW at the sustained workload against a budget of 88.9 mW and
carries 82 clusters of spare cells for metal-only changes.

![Routed layout of snowcap_ctr, release 3.0](doc/images/snowcap_ctr_routed.png)

The picture shows run b1, the layout of release 3.0, after detailed routing and the timing ECO
stage: the preamble memories at the east end of the north edge, the descriptor and result
memories at the west end and the queue memories at the east end of the south edge, and the
register file's region in the middle of the band (`make picture FLOW_RUN=b1`, scaled with
ImageMagick). The spare clusters are marked on the placed layout in
[doc/images/snowcap_ctr_spares.png](doc/images/snowcap_ctr_spares.png).

**Release 3.0** is release 2.3's block, function, grade and budgets in a smaller die. It is a
new base layout from RTL: the main line's RTL, model, cases and constraints are release 2.3's
with its patches folded in, the testbench is release 2.3's patched bench, held unchanged, and
the constraints select every spare by name again. The outline is the largest core of 4:1 in
whole rows and sites whose die stays within 2.72 mm2, 214 rows, in place of release 1.0's
outline at 52% utilization. Memories, pins, band order, region and power grid keep their
structure, scaled to the lower band, and each spare cluster gets a second clock gate, so that a
metal-only change can take one gate in any cluster. **Release 3.0** is commit 88848e3. Run rel12, `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of that commit beside the locked limits, ended
`SIGNOFF PASS snowcap_ctr: 31 passed` (frozen, levels and faults not applicable), with the lock
and the committed `runs/signoff.csv` compared and every goal met (`die_area_um2` 2,707,557,
`core_width_um` 3,235.68, `core_height_um` 808.92, `power_mw` 73.56, `period_ns` 6.667,
`bench_msym_per_s` 75.0). Every one of the project's own checks passed, the floorplan check
and the spare report among them, and the earlier releases' bench runs passed with the one
allowed difference, in 26 minutes. Release 3.0 is signed off. Its routed DEF equals that of run
b1 byte for byte (sha256 `63725928856f...`, in `runs/release_3_0.sha256`). The records are
[runs/area.rst](runs/area.rst), [runs/fold.rst](runs/fold.rst) and
[runs/spares_3_0.rst](runs/spares_3_0.rst).

Releases 1.0 to 2.3 are described in [RELEASES.md](RELEASES.md). `make releases-1` rebuilds
releases 1.0 and 1.1 from da23b42, `make release-2` release 2.0 from 26170c9, `make
release-2-1` release 2.1 from 35a1fcb, `make release-2-2` release 2.2 from 3bbe6e2 and `make
release-2-3` releases 2.2 and 2.3 from 3a3b31a, each in a worktree under `build/`, with its
release run and its routed DEF and GDS digest compared with the release's. `make release-3-0`
does the same for release 3.0 from 88848e3 with rel12's digests; it was not run on its own,
since rel12 is that run on a clean checkout. Run rr23 ran `make
release-2-3` on its own in 48 minutes: `SIGNOFF PASS snowcap_ctr: 30 passed` and `SIGNOFF PASS
snowcap_ctr_throttle: 31 passed` (lock not compared in the worktree), every own check passed,
and both DEFs and both GDS digests equal to release 2.3's, release 2.2's being rel9's
([runs/release_2_3_rebuild.rst](runs/release_2_3_rebuild.rst)). The change's full DEF sha256
and its GDS digest were taken from run r23p, whose DEF matched the 12 digits that release 2.3's
record gave.

## Targets and results of release 3.0

Figures come from run rel12 (88848e3), the release run, unless the run column says otherwise.
Its layout equals run b1's, on which run sb1 ran the whole sign-off with the kit's extra DRC
rules.

| Target | Specification | Measured | Run (commit) |
| --- | --- | --- | --- |
| Die area | at most 2.72 mm2 (goal `die_area_um2`) | 2,707,557 um2: die 3,255.84 x 831.60 um | rel12 (88848e3) |
| Outline | core of 4:1 in whole rows and sites | 214 rows of 6,741 sites, core 3,235.68 x 808.92 um (goals `core_width_um`, `core_height_um`) | rel12 (88848e3) |
| Power at the workload | at most 88.9 mW (goal `power_mw`) | 73.56 mW at the typical corner over the throughput's window | rel12 (88848e3) |
| Core clock, slow corner, OCV, extracted | 6.667 ns, setup slack >= 0 | +0.210 ns, worst over both modes and all corners (func, slow, `u_reg_port.access_address[2]` to `u_reg_port.core_read_data[0]`); goal `period_ns` 6.667 met | rel12 (88848e3) |
| Hold, fast corner | slack >= 0 | +0.087 ns (func and shift, fast, `u_regfile.g_entry[0].carrier_value[30]` to the next entry's scan input) | rel12 (88848e3) |
| Register-port clock | 20 ns, asynchronous to the core | crossings listed and bounded at 6.667 ns; `crossings`, `constrained`, `exceptions` pass | rel12 (88848e3) |
| Scan shift | 25 MHz, modes func and shift | both modes timed at slow, typical and fast; all eight chains (12,277 flops, 328 of them spares) shift in simulation of the routed netlist | rel12 (88848e3) |
| Uncertainty and port budgets | 225 ps setup, 50 ps hold; 3.0, 3.4 and 11 ns | in the SDC; `sdc` and `clocks` pass | rel12 (88848e3) |
| Sustained workload | 75.0 Msym/s; goal at least 74.99 | 75.0 Msym/s (`bench_msym_per_s`), 2,335 data symbols delivered bit-exact against the model | rel12 (88848e3) |
| `THROTTLED` | as release 2.3 | every `STATUS` access of the twelve runs judged against `in_ready` by the held bench | rel12 (88848e3) |
| Loop bound | 20 cycles | write-back 14, 17 and 19 cycles after the read on ports 0, 1 and 2, and the acquisition group at port 2's write-back, asserted on every read and write-back of every run | rel12 (88848e3) |
| Edges and pin order | release 2.3's edges, layers and order | 166 signal pins: 31 north (Metal2), 34 south (Metal2), 101 west (Metal3), each edge in release 2.3's order (floorplan check and views check) | rel12 (88848e3) |
| Layers | Metal1 to Metal5 and TopMetal1 | `routing` passes with TopMetal1 as the top layer | rel12 (88848e3) |
| Static IR drop | 3% per rail | VDD 0.12% (1.39 mV, fed at five chip straps), VSS 0.21% (2.53 mV, fed at four) | rel12 (88848e3) |
| Register file | gated per write, in its region | 40 clock gates for 10 entries x 4 groups, each opened by its own port's write; all its cells inside the region, 1,085.76 x 531.36 um in the middle of the band | rel12 (88848e3) |
| Spare cells | recipe with two gates a cluster, every kind within 170 um of every site, the gates also with any one gate taken | 82 clusters of 42 cells, complete, tied, chained and clocked; largest distance 145.0 um (gate), 155.8 um (gate, one taken) | rel12 (88848e3) |
| DRC and LVS | clean | DRC: 0 markers (rel12, without the kit's extra rules, which a release run of this size leaves out; sb1 ran them on the same layout, 0 markers); LVS passes; router violations 0; antenna passes | rel12 (88848e3) |
| Mutants, coverage | 85% and 70%; 90% | 93.3% and 90% with the held bench alone (96.7% with the further bench, sb1); 99.6% of lines and 99.2% of branches | rel12 (88848e3) |
| Hand-off views | GDS, netlist, Liberty slow and fast, LEF, SPEF, SDC | built by `make views`; `rebuilt` proves the committed LEF and Liberty current; the own views check passes (Liberty within 3.5 ps of flat timing) | rel12 (88848e3) |
| Earlier releases' bench runs | release 1.0's and 2.2's runs differ only in `STATUS` bit 2 of a read after the queue was almost full | release 1.0's twelve runs pass on the held bench; on release 2.2's bench, `backpressure` of release 1.0's and of release 2.2's runs differs in bit 2 of one read alone, and the other 22 pass (`bench_1_0: 0`) | rel12 (88848e3) |

## Release 3.0 beside release 2.3

Release 2.3's figures come from its release run rel11 (3a3b31a) and, for its layout's area,
density and utilization after placement, from run r23p, its rebuild, measured by this commit's
area report and floorplan check (run z1f). Release 3.0's come from run rel12 (88848e3), whose layout equals b1's, unless marked.

| Figure | Release 2.3 | Release 3.0 |
| --- | --- | --- |
| Sign-off | `SIGNOFF PASS snowcap_ctr: 31 passed`, `SIGNOFF PASS snowcap_ctr_throttle: 32 passed` | `SIGNOFF PASS snowcap_ctr: 31 passed` (lock and record compared) |
| Die | 3,538.08 x 903.42 um, 3.196 mm2 | 3,255.84 x 831.60 um, 2.708 mm2 (-15.3%) |
| Core | 3,517.92 x 880.74 um, 3.098 mm2, 233 rows | 3,235.68 x 808.92 um, 2.617 mm2, 214 rows |
| Band between the strips' keep-outs | 603.18 um high | 531.36 um high |
| Utilization, cells at scan-flop area and macros | 51.76% at the floorplan, 55.2% after placement | 61.30% at the floorplan, 65.4% after placement (b1) |
| Cell density without decap and fill | band 49.4% placed, 51.9% routed; region 57.4% and 62.5% (955.68 um long) | band 60.8% placed, 63.8% routed; region 58.5% and 63.8% (1,085.76 um long) (b1) |
| Cells | 48,061 after synthesis, 3,649 spare cells | 48,102 after synthesis, 3,444 spare cells |
| Standard-cell area | 1.2645 mm2 | 1.2619 mm2 (-0.2%) |
| Flip-flops, combinational | 0.7590, 0.3091 mm2 | 0.7591, 0.3093 mm2 |
| Buffers and inverters, clock tree | 0.0986, 0.0391 mm2 | 0.0990, 0.0376 mm2 |
| Clock gates, spares | 0.0039, 0.0547 mm2 | 0.0039, 0.0530 mm2 |
| Decoupling | 0.361 mm2 | 0.362 mm2 |
| Spare clusters | 89 of 41 cells, one gate each | 82 of 42 cells, two gates each |
| Largest distance to a free spare | gate 164.7, flop 148.0, NAND2 152.0, NOR2 152.8, inverter 158.6, AOI21 155.8, OAI21 157.2, XOR2 157.0, MUX2 154.1, buffer 162.1, delay 157.2 um | gate 145.0 (155.8 with any one gate taken), flop 133.4, NAND2 138.4, NOR2 137.9, inverter 143.4, AOI21 141.1, OAI21 143.3, XOR2 143.7, MUX2 141.5, buffer 142.3, delay 139.9 um |
| Setup slack, worst | +0.259 ns (func, slow, `access_address[0]` to `core_read_data[19]`) | +0.210 ns (func, slow, `access_address[2]` to `core_read_data[0]`) |
| Hold slack, worst | +0.060 ns (shift, fast, `rst_n` to its synchronizer) | +0.087 ns (fast, a register-file scan link) |
| Power at the workload | 73.57 mW | 73.56 mW |
| Clock latency, skew, port skew, slew | 2.489, 0.202, 0.120 ns, 102 ps | 2.411, 0.215, 0.105 ns, 100 ps |
| Register clock arrival (own check, no derates) | 2.293 to 2.486 ns | 2.204 to 2.402 ns (spread 0.198 ns) |
| IR drop, VDD and VSS | 0.079% and 0.075%, five feeds each | 0.12% and 0.21%, VDD five feeds, VSS four |
| Wire length | 4.705 m | 4.691 m |
| Global route, entries over adjusted capacity | 8 | 93 (all with free tracks; no overflow) |
| Router DRC, sign-off DRC | 0, 0 | 0, 0 (0 with the extra rules, sb1) |

The die is set by the outline, and the cells stay within 0.2% of release 2.3's, so the area
came back by placing the same cells closer: no RTL change was made for area, and synthesis and
repair keep release 2.3's settings ([runs/area.rst](runs/area.rst)). The VSS rail's drop is
higher, since its top 145 um is fed from the chip strap at y = 675 um, as the specification's
section Power grid and layers derives.

## Hand-off

Release 3.0 hands over the views that `make views` builds into `build/flow/main/views/` from
the routed layout, and `make signoff` builds them before the sign-off run: the merged GDS, the
routed netlist with and without supply pins, Liberty models at slow_1p08V_125C and
fast_1p32V_m40C, each written in a session with only its corner loaded, the LEF abstract in
the floorplan's pin order, SPEF at max and min RC, and the SDC of both modes. The LEF and both
Liberty files are committed in `views/`, with the spare map `views/snowcap_ctr_spares.csv`.
The abstract is new: its outline is the smaller die, and its pins keep release 2.3's edges,
order and layers at the places that `flow/pin_places.py` derives
([doc/integration_pins.rst](doc/integration_pins.rst)). The chip feeds VDD at five of its
TopMetal2 straps and VSS at four over the block. The [integration notes](doc/integration.rst)
give the outline, pins, power and feed points, clocks, resets, port timing, scan and the spare
clusters for the chip team.

## Closed and open

Release 3.0's RTL is release 2.3's with its patches folded in, and its testbench is release
2.3's patched bench, held unchanged beside the locked limits.

Closed for release 3.0: the fold of release 2.3 into the main line (RTL, model, cases, held
bench, constraints that select every spare by name), with all twelve runs of the held bench,
coverage and mutants passing on the folded RTL (run f1); release 1.0's and 2.2's bench runs on
this RTL, differing only in `STATUS` bit 2 of one read in `backpressure`, and the check seen
failing on another difference (z4d, z4e; finding Z4); `make release-2-3` with both releases'
DEF and GDS digests, run on its own (rr23); the area report by unit and class on release 2.3's
layout and on each layout of this release, seen failing on bad input (r23p, ar1, b1; finding
Z3); the levers, of which placement in the smaller outline is the one taken
([runs/area.rst](runs/area.rst)); the outline, macro strips, pins, band order, region, power
grid, feed points and decoupling in the specification, with the floorplan check following the
new outline and seen failing on release 2.3's (z1f, z1u; finding Z1); one rail with four feeds,
named in the sign-off configuration, the IR report for each rail and the integration notes
(finding Z2); the spare clusters with two gates on a grid derived again for the lower band,
with the report seen failing on bad copies (s2, sf2, sf3); the flow to GDS at every target,
the timing ECO stage finding nothing to mend (b1); every own check on the new layout; the
views, pin table, spare map, integration notes and pictures; rows Z1 to Z4 of the design
review; CI (runs ci23 at 458dbd1, 530 s, ci24 at a58be45, 523 s, and ci25 at e995fe1,
565 s, each on a clean clone with an empty HOME);
the record of the sign-off figures (runs rec1a and rec1b on b1); the release run rel12.

Open: nothing. `signoff/pending` does not exist, since the release run left no item open. The
README's figures come from rel12 and, where a run column names it, from b1, sb1, r23p, z1f or
the runs of [runs/area.rst](runs/area.rst), [runs/fold.rst](runs/fold.rst) and
[runs/spares_3_0.rst](runs/spares_3_0.rst).

Known weaknesses of release 3.0, each left as it is:

- Global routing of b1 ends with 93 entries over the adjusted capacity (release 2.3: 8), all
  with free tracks, so no overflow. They lie where the register file's region meets the
  result memory's north-east corner and the preamble memories' pins, in columns of the
  TopMetal1 stripes' via stacks. A region of 50% or 60% density (ar2, ar3) gave more, and the
  router left no violation.
- Setup slack fell from +0.259 to +0.210 ns, on the register port's read path, the class of
  path that moves from placement to placement.
- `VSS` drops 0.21% against `VDD`'s 0.12%, since it is fed at four chip straps.
- The area came back by placement alone. The cells stay within 0.2% of release 2.3's, and no
  synthesis or repair setting was changed for area.
- The metal-only flow was not run on release 3.0's layout. Its mapping settings (the `STATUS`
  decode focus, the endpoint `core_read_data[2]`), `make throttle-views-commit`'s file names
  and `make throttle-path-report`'s folder are still release 2.3's, and the mapping picks a
  cluster's flops without regard to which of its two gates clocks them. A next change must set
  them.
- The check of the earlier benches accepts no difference on the held bench, which knows the
  bit, and does not read from the log that the queue had been almost full before the read.
- The three surviving mutants of release 2.0 on (run f1) still survive, and no test can catch
  them, since none changes an output.
- The area report puts every unnamed synthesis gate at the top level, so the units other than
  the register file show their registers and clock gates alone. It uses the LEF's areas, which
  differ from Liberty's for `sg13g2_a22oi_1` and `sg13g2_sdfrbpq_2`.
- Run names s1, s2, f1 and t1 repeat those of earlier releases; the records say which is
  which.
- The held bench reads its cases from `build/throttle/src/tests/cases`, the folder of release
  2.3's patched copy.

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

The testbench, held unchanged from release 2.3, reads its cases from
`build/throttle/src/tests/cases`, where release 2.3's patched copy kept them, so `make
bench-data` copies `tests/cases` there first. `make bench-1-0` runs release 1.0's twelve runs
on the held bench, where each must pass, and release 1.0's and release 2.2's twelve on release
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
the patches in `eco/`, a folder that the next change adds, and `make throttle` maps the changed logic onto free spares,
times it, wires only the changed nets with every other wire held and streams the changed
layout, starting from the main flow's routed layout, which must equal the release named by
`THROTTLE_BASE` (`release_3_0` by default, whose digests `runs/release_3_0.sha256` and
`.gds_digest` hold). It was not run on release 3.0's layout, since there is no patch. Its start check stopped as it
must before those digests were committed (run st1), and passed on run b1's layout after (st2).
The ECO flow for a change that may add cells is `make eco ECO_DESIGN=FILE` (`flow/eco.mk`).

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
| `tools/` | tool include, synthesis script, hooks, versions |
