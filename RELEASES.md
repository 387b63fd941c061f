# Snowcap-CTR: earlier releases

Releases 1.0 to 3.0 as the README described them when each was named. Release 3.1 and the
main line are described in the [README](README.md). The section on release 3.0 comes first,
as the README of commit 2743464 gave it, then those on releases 2.2 and 2.3; their `make`
targets and folders are those of commit 3a3b31a, where `eco/` held release 2.3's patches and
`make throttle` built its change.

## Release 3.0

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

## Release 3.0: closed and open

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

## Releases 2.2 and 2.3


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

## Hand-off of releases 2.2 and 2.3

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

## Release 2.3: closed and open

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
record is [runs/recovery.rst](runs/recovery.rst). `make release-2-1` checks that commit out in a
worktree under `build/`, runs its release run there and compares the routed DEF and the GDS
digest with rel8's; run rb4 did so with `SIGNOFF PASS` and both equal
([runs/spares.rst](runs/spares.rst)).

**Release 2.0** closes release 1.1's function at the 150 MHz speed grade as a new base layout, built from synthesis with the floorplan, memory places, pins, grid and feed points of release 1.0. The RTL is release 1.1's, unchanged since commit b35e2f6. **Release 2.0** is commit 26170c9. Run rel7, `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of that commit beside the locked limits, ended `SIGNOFF PASS snowcap_ctr: 31 passed` (frozen, levels and faults not applicable), with the lock and the committed `runs/signoff.csv` compared and both goals met (`period_ns` 6.667, `bench_msym_per_s` 75.0); every one of the project's own checks passed, and release 1.0's twelve bench runs passed on this RTL at 6.667 ns, in 46 minutes. Release 2.0 is signed off. Its layout equals run t4's byte for byte in the routed DEF. The record is [runs/grade.rst](runs/grade.rst).

Releases 1.0 and 1.1, at 7.5 ns, are built from commit da23b42, whose `make` builds release 1.0
and whose `make eco` builds release 1.1 on it. `make releases-1` checks that commit out in a
worktree under `build/`, runs its `make signoff SIGNOFF_FLAGS=--release` there, and compares the
routed DEF of both layouts byte for byte with run rel6's (`runs/releases_1.sha256`) and their GDS
by a digest without the writer's dates (`runs/releases_1.gds_digest`). Run rb2 did so at
06c2a1a: `SIGNOFF PASS` for both, every own check passed, and both DEFs equal to rel6's
([runs/grade.rst](runs/grade.rst)). The sections on releases 1.0 and 1.1 below describe that
commit.

**Release 1.0** is commit c9325be. Run rel4, `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of that commit beside the locked limits, ended `SIGNOFF PASS snowcap_ctr: 31 passed`
(frozen, levels and faults not applicable) in 42 minutes, compared against the committed
`runs/signoff.csv`, and every one of the project's own checks passed. The block is signed off.
The record of the release runs is [runs/release.rst](runs/release.rst).

**Release 1.1** adds one function as an ECO on release 1.0's routed layout: a register write to
the high half of a `RESULT` row clears the row, so the host can tell a finished burst, and the
register port's memory grant waits out the cycle in which a core reset blocks the memories
(findings U1 to U5 of the [design review](doc/design_review.rst)). At da23b42 the RTL,
testbench and model changes are patches in `eco/` that make applies to a copy.
**Release 1.1** is commit da23b42. Run rel6,
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of that commit beside the locked
limits, ended `SIGNOFF PASS snowcap_ctr_eco: 32 passed` (levels and faults not applicable) and,
in the same run, `SIGNOFF PASS snowcap_ctr: 31 passed` for release 1.0, both compared against
the committed `runs/signoff.csv`; the project's own checks passed on both layouts, and release
1.0's twelve bench runs passed on the patched RTL, in 57 minutes. Release 1.1 is signed off.
The ECO's runs are recorded in [runs/eco.rst](runs/eco.rst).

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

## Hand-off of release 2.1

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

## Targets and results of release 2.0

Figures come from run rel7 unless the run column says otherwise. Run rel7 is `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of 26170c9 beside the locked limits: the flow to GDS, the hand-off views, the whole `signoff run signoff/snowcap_ctr.toml --release`, the project's own checks, and release 1.0's twelve bench runs on this RTL. Its routed DEF equals that of run t4 (`make flow views FLOW_RUN=t4` at 4d6547d in the working tree), and runs/signoff.csv was recorded from t4 by run s2, whose figures rel7 repeated.
Records are in [runs/](runs/README.rst); the grade's runs are in
[runs/grade.rst](runs/grade.rst).

| Target | Specification | Measured | Run (commit) |
| --- | --- | --- | --- |
| Core clock, slow corner, OCV, extracted | 6.667 ns, setup slack >= 0 | +0.280 ns, worst over both modes and all corners (func, slow, `u_input.capture_memory[0]` to the preamble memory 1's inputs); goal `period_ns` 6.667 met | rel7 (26170c9) |
| Hold, fast corner | slack >= 0 | +0.087 ns (func and shift, fast, between two register-file flops); the reset's shift-mode hold from `rst_n` +0.277 ns at the slow corner | rel7 (26170c9) |
| Register-port clock | 20 ns, asynchronous to the core | crossings listed and bounded at 6.667 ns; `crossings`, `constrained`, `exceptions` pass | rel7 (26170c9) |
| Scan shift | 25 MHz, modes func and shift | both modes timed at slow, typical and fast (`slack`, 42 items); all eight chains shift in simulation of the routed netlist | rel7 (26170c9) |
| Uncertainty | 225 ps setup, 50 ps hold | in the SDC; `sdc` passes | rel7 (26170c9) |
| Port budgets | 3.0 ns, 3.4 ns, 11 ns | from the mean clock arrival; `sdc` and `clocks` pass; outputs' worst +1.855 ns (`out_data[6]`, flow's timing of t4) | rel7 (26170c9) |
| Sustained workload | 75.0 Msym/s; goal at least 74.99 | 75.0 Msym/s (`bench_msym_per_s`), 2,335 data symbols delivered bit-exact against the model | rel7 (26170c9) |
| Loop bound | 20 cycles | write-back 14, 17 and 19 cycles after the read on ports 0, 1 and 2, asserted on every read and write-back of every run | rel7 (26170c9) |
| Cells | about 32,000, ceiling 64,000 | 48,679 after synthesis | rel7 (26170c9) |
| Outline | 4:1 at 52%, fixed at RTL freeze | core 3517.92 x 880.74 um (51.92% at the floorplan), die 3538.08 x 903.42 um, as release 1.0 | rel7 (26170c9) |
| Edges | channelizer north, decoder south, register port and clocks west | 166 signal pins at release 1.0's places and layers, in the abstract too | rel7 (26170c9) |
| Layers | Metal1 to Metal5 and TopMetal1 | `routing` passes with TopMetal1 as the top layer | rel7 (26170c9) |
| Static IR drop | 3% per rail | 0.098% (VDD, 1.17 mV) and 0.085% (VSS, 1.01 mV), fed only where the chip's TopMetal2 straps cross the block's TopMetal1 stripes, memories included | rel7 (26170c9) |
| Register file | gated per write, in its region | 30 clock gates for 10 entries x 3 groups, each opened by its own port's write; all its cells inside the region | rel7 (26170c9) |
| Clock tree | IHP fanout limit of 8 | clk: registers 2.069 to 2.224 ns, memories 2.101 to 2.147 ns (own check, extracted, slow corner, no derates); `clocks` passes (latency 2.223 ns, skew 0.169 ns, port skew 0.074 ns, slew 67 ps); reg_clk: registers 0.544 to 0.556 ns | rel7 (26170c9) |
| Power | | 98.4 mW (clock trees 17.1 mW, memories 1.2 mW) at the workload, over the same window as the throughput | rel7 (26170c9) |
| Decoupling | | 995 pF of decap cells, placed before detailed routing | t4 (4d6547d), the layout that rel7 rebuilt |
| DRC and LVS | clean | DRC with the extra rules (862 rules): 0 markers; LVS passes; router violations 0; antenna passes | rel7 (26170c9) |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 90% | rel7 (26170c9) |
| Coverage | 90% of lines and branches | 99.6% and 99.0% | rel7 (26170c9) |
| Hand-off views | GDS, netlist, Liberty slow and fast, LEF, SPEF, SDC | built by `make views`; `rebuilt` proves the committed LEF and Liberty current; own views check passes (Liberty within 7.1 ps of flat timing at the slow corner, 2.7 ps at the fast one) | rel7 (26170c9) |
| Release 1.0's bench runs on this RTL | all twelve pass | all twelve pass at 6.667 ns (`bench_1_0: 0`), among them `drift_pos`, `drift_neg`, `tags` and `seed_race` | rel7 (26170c9); b1 (47e93c6) |

The throughput is the workload run's count of accepted input symbols per microsecond with
`in_ready` high over its measurement window. The same window gives the activity for the power
figure. Every delivered word of every run is compared with the bit-exact model, and the loop
bound is asserted at every register-file read and write-back.

## Release 2.0 beside release 1.1

Release 2.0's figures from run rel7, release 1.1's from run rel6 (da23b42). Release 2.0 is
a new layout of release 1.1's RTL, unchanged, built from synthesis at the 6.667 ns clock with
the floorplan, memory places, pins, grid and feed points of release 1.0.

| Figure | Release 1.1 (7.5 ns) | Release 2.0 (6.667 ns) |
| --- | --- | --- |
| Sign-off | `SIGNOFF PASS snowcap_ctr_eco: 32 passed` | `SIGNOFF PASS snowcap_ctr: 31 passed` (lock and record compared) |
| Setup slack, worst | +0.422 ns (`core_state[1]` to `core_read_data[11]`) | +0.280 ns (`u_input.capture_memory[0]` to preamble memory 1) |
| Hold slack, worst | +0.011 ns (shift, fast, `rst_n` to its synchronizer) | +0.087 ns (fast, register file to register file) |
| Cells after synthesis | 48,447 | 48,679 |
| Placed cells, cell area | 61,668, 1.2263 mm2 | 62,700, 1.2286 mm2 |
| Power at the workload | 88.93 mW (clock 15.83 mW) | 98.42 mW (clock 17.12 mW) |
| IR drop at the feed points | 0.116% (1.39 mV) | 0.098% (1.17 mV) |
| Clock latency, skew, port skew | 2.119, 0.162, 0.073 ns | 2.223, 0.169, 0.074 ns |
| Clock insertion, own check (registers, memories) | 1.880 to 2.027, 1.886 to 1.930 ns | 2.069 to 2.224, 2.101 to 2.147 ns |
| Wire length | 4.767 m | 4.729 m |
| Router violations, DRC markers, LVS | 0, 0, pass | 0, 0, pass |
| Workload | 66.67 Msym/s, 2,335 data symbols | 75.0 Msym/s, 2,335 data symbols |
| Mutants, coverage | 93.3% and 90%; 99.6% and 99.0% | 93.3% and 90%; 99.6% and 99.0% (the same four survivors) |
| Register-port race runs (hits) | `seed_race` 10 of 10, `desc_race` 6 of 8, `result_poll` 4 of 6, `grant_block` 4 of 20; `desc_idle` worst 8.5 `reg_clk` cycles | 10 of 10, 3 of 8, 4 of 6, 4 of 20; 7.5 cycles (bound 12) |
| Views | LEF, Liberty slow and fast | the same LEF but the gate areas of 17 inputs; Liberty of t4 |
| Own checks | all pass | all pass in rel7 (scan shift through all eight chains, reset outputs, register-file gating, utilization, clock trees, loop bound, views, floorplan check) |

Setup keeps 0.280 ns at 0.833 ns less period, and the worst path has moved from the register
port's read data to the input's capture into the preamble memory. Hold is wider because the
port nets are now kept buffered, so the reset's path into its synchronizer in shift mode, which
set release 1.0's and 1.1's figure, keeps its buffer (+0.277 ns at the slow corner).

## Release 1.0: targets and results at 7.5 ns

Figures come from run rel4 unless the run column says otherwise. Run rel4 is
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of c9325be: the flow to GDS, the
hand-off views, the whole `signoff run signoff/snowcap_ctr.toml --release`, and the project's
own checks. Run c2 built the same layout database in the working tree
(`make flow views FLOW_RUN=c2`), and runs/signoff.csv was recorded from it and from c3, the
same database with the routed DEF's paths rewritten. Records are in
[runs/](runs/README.rst).

| Target | Specification | Measured | Run (commit) |
| --- | --- | --- | --- |
| Core clock, slow corner, OCV, extracted | 7.5 ns, setup slack >= 0 | +0.425 ns, worst over both modes and all corners (func, slow, a register-port path) | rel4 (c9325be) |
| Hold, fast corner | slack >= 0 | +0.011 ns (shift, fast, `rst_n` to its synchronizer); +0.052 ns in func | rel4 (c9325be) |
| Register-port clock | 20 ns, asynchronous to the core | crossings listed and bounded at 7.5 ns; `crossings`, `constrained`, `exceptions` pass | rel4 (c9325be) |
| Scan shift | 25 MHz, modes func and shift | both modes timed at slow, typical and fast (`slack`, 42 items); all eight chains shift in simulation | rel4 (c9325be) |
| Uncertainty | 225 ps setup, 50 ps hold | in the SDC; `sdc` passes | rel4 (c9325be) |
| Port budgets | 3.0 ns, 3.4 ns, 11 ns | from the mean clock arrival; `sdc` and `clocks` pass | rel4 (c9325be) |
| Sustained workload | 66.5 Msym/s | 66.67 Msym/s (`bench_msym_per_s`), 2,335 data symbols delivered bit-exact against the model | rel4 (c9325be) |
| Loop bound | 20 cycles | write-back 14, 17 and 19 cycles after the read on ports 0, 1 and 2, asserted on every read and write-back of the workload and every other run | rel4 (c9325be) |
| Cells | about 32,000, ceiling 64,000 | 48,704 at ten carriers (11: 49,868, 12: 50,611, both at fe7a3c6) | rel4 (c9325be), count11 and count12 (fe7a3c6) |
| Outline | 4:1 at 52%, fixed at RTL freeze | core 3517.92 x 880.74 um (52.02% at the floorplan), die 3538.08 x 903.42 um | rel4 (c9325be) |
| Edges | channelizer north, decoder south, register port and clocks west | 166 signal pins on their edges, in the abstract too | rel4 (c9325be) |
| Layers | Metal1 to Metal5 and TopMetal1 | `routing` passes with TopMetal1 as the top layer | rel4 (c9325be) |
| Static IR drop | 3% per rail | 0.116% (VDD, 1.39 mV) and 0.099% (VSS, 1.19 mV), fed only where the chip's TopMetal2 straps cross the block's TopMetal1 stripes, memories included | rel4 (c9325be) |
| Register file | gated per write, in its region | 30 clock gates for 10 entries x 3 groups, each opened by its own port's write; all its cells inside the region | rel4 (c9325be) |
| Clock tree | IHP fanout limit of 8 | clk: registers 1.879 to 2.020 ns, memories 1.883 to 1.930 ns (own check, extracted, slow corner, no derates); `clocks` passes (latency 2.117 ns, skew 0.156 ns, port skew 0.053 ns, slew 70 ps); reg_clk: 0.457 to 0.462 ns | rel4 (c9325be) |
| Power | | 88.9 mW (clock trees 15.8 mW, memories 1.1 mW) at the workload, over the same window as the throughput | rel4 (c9325be) |
| Decoupling | | 998 pF of decap cells, placed before detailed routing | c2 (aed3a4c) |
| DRC and LVS | clean | DRC with the extra rules (590 rules): 0 markers; LVS passes; router violations 0; antenna passes; parasitics on all 62,150 nets | rel4 (c9325be) |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 90% | rel4 (c9325be) |
| Coverage | 90% of lines and branches | 99.6% and 99.0% | rel4 (c9325be) |
| Hand-off views | GDS, netlist, Liberty slow and fast, LEF, SPEF, SDC | built by `make views`; `rebuilt` proves the committed LEF and Liberty current; own views check passes (Liberty within 7.8 ps of flat timing) | rel4 (c9325be), c2 (aed3a4c) |

The throughput is the workload run's count of accepted input symbols per microsecond with
`in_ready` high over its measurement window (19,916 to 76,159 ns). The same window gives the
activity for the power figure. Every delivered word of every run is compared with the
bit-exact model, and the loop bound is asserted at every register-file read and write-back.

## Release 1.1 beside release 1.0

Figures from run rel6 (commit da23b42), both configurations in the same run. Release 1.1's
layout is release 1.0's routed database with the ECO of `make eco` (`flow/eco_patch.py`,
`flow/eco_layout.tcl`); rel6 rebuilt it byte for byte as run e6 had, and rebuilt release 1.0's
layout as rel4 had.

![Cells added by the ECO and their nets](doc/images/snowcap_ctr_eco.png)

The picture shows what the ECO changed (`make eco-picture`, run e6, the layout that rel6
rebuilt): the 87 new cells (small boxes) and the wiring of their nets over the area that holds
them, between the register port's next-state logic near the top and the result memory's data
pins along its upper edge at the bottom; every other cell is left out of the picture.

| Figure | Release 1.0 | Release 1.1 |
| --- | --- | --- |
| Sign-off | `SIGNOFF PASS snowcap_ctr: 31 passed` | `SIGNOFF PASS snowcap_ctr_eco: 32 passed` (adds `frozen`) |
| ECO size (`frozen`) | | 87 cells added, 143 removed, 0 resized, 0 moved; 375 nets rerouted; no flop added |
| Setup slack, worst | +0.425 ns (`access_address[0]` to `core_read_data[11]`) | +0.422 ns (`core_state[1]` to `core_read_data[11]`); from `access_address[0]` +0.647 ns (run e6) |
| Hold slack, worst | +0.011 ns (shift, fast, `rst_n`) | +0.011 ns (the same path) |
| Cells after synthesis | 48,704 | 48,447 (the patched copy resynthesized; the layout keeps release 1.0's cells but for the ECO) |
| Placed cells, cell area | 61,724, 1.2268 mm2 | 61,668, 1.2263 mm2 |
| Power at the workload | 88.92 mW (clock 15.82 mW) | 88.93 mW (clock 15.83 mW), over the moved window |
| IR drop at the feed points | 0.116% (1.39 mV) | 0.116% (1.39 mV) |
| Clock latency, skew, port skew | 2.117, 0.156, 0.073 ns | 2.119, 0.162, 0.073 ns |
| Clock insertion, own check (registers, memories) | 1.879 to 2.020, 1.883 to 1.930 ns | 1.880 to 2.027, 1.886 to 1.930 ns |
| Wire length, vias | 4.769 m, 529,495 | 4.767 m, 529,180 |
| Router violations, DRC markers, LVS | 0, 0, pass | 0, 0, pass |
| Bench | 12 runs | 12 runs, four of them new (`result_clear`, `result_poll`, `reset_clear`, `grant_block`); release 1.0's 12 runs also pass on the patched RTL |
| Workload | 66.67 Msym/s, 2,335 data symbols | 66.67 Msym/s, 2,335 data symbols |
| Mutants, coverage | 93.3% and 90%; 99.6% and 99.0% | 93.3% and 90%; 99.6% and 99.0% (the same four survivors) |
| Views | LEF, Liberty slow and fast | the same LEF byte for byte; `views/snowcap_ctr_1_1_*.lib` (within 13 ps of 1.0's) |
| Own checks | all pass | all pass (scan shift through all eight chains of the ECO netlist, reset outputs, register-file gating, utilization, clock trees, loop bound, views, floorplan check) |

The clock skew rose by 6 ps although the tree's cells, places and sinks are frozen (the frozen
check passes): the router, rerouting the ECO's nets, also moved wiring beside them, and the
own check's spread over the registers grew from 0.141 to 0.148 ns (rel6).

## Closed and open at each release

### Release 2.1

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

### Release 2.0

Release 2.0's RTL is release 1.1's, frozen at b35e2f6: the first placement at 6.667 ns missed only in the register port's read path from the memories, which repair at the clock tree closed, so no RTL change was made. The outline, memory places, pins, grid and feed points are release 1.0's.

Closed for release 2.0: the grade in the design file, constraints (each crossing bound restated
at 6.667 ns with its reason), sign-off configuration and goals (`period_ns` at most 6.667,
`bench_msym_per_s` at least 74.99), specification and interface; the fold of release 1.1 into
the main line, with its testbench equal to the held copy and its RTL, model and cases equal to
release 1.1's patched copy; triage of the first placement at 6.667 ns by class (no RTL change
needed); pins held at release 1.0's places; the kit's via resistances in estimates and
extraction; the timing ECO stage on the routed database; the port nets kept buffered; the layout
to GDS at 6.667 ns with its picture and views; the project's own checks on it; release 1.0's
twelve bench runs on this RTL at 6.667 ns; findings V1 to V4 of the design review, each with the
run that covers it; CI with the grade's function checks and the flow through placement (run
ci11, 554 s on a clean clone with an empty HOME); the rebuild of releases 1.0 and 1.1 (run rb2);
the record of s2's figures and the release run rel7.

Open: nothing. `signoff/pending` does not exist, since the release run left no item open. The README's figures come from rel7 and, where a run column names it, from t4, s2 or the runs of runs/grade.rst.

Known weaknesses of release 2.0, each left as it is:

- The testbench is held as release 1.1 left it and reads its cases from
  `build/eco/src/tests/cases`, the folder of release 1.1's patched copy, so `make bench-data`
  copies `tests/cases` there before every run that simulates it.
- The flow's timing still reads 30 ps above sign-off's on t4 and rel7 (+0.310 against +0.280 ns): its own
  extraction of the routed database and sign-off's, made from the DEF, differ a little on every
  net. The ECO stage's margin of 0.05 ns covers that; it sized no cell on t4.
- The ECO stage only sizes cells up: a path that no larger cell can mend is reported and left to
  sign-off. On t2's database it sized one cell; on t4 none.
- At placement, the database timed again in a session of its own read 10 endpoints below 0 ns
  (worst -0.370 ns, 5.5% of the period, all register-port read data from the memories) where the
  placement session's own report read +0.549 ns (t2); the clock-tree stage repairs them.
- `desc_race` at 6.667 ns lands 3 of its 8 trials in the race window, against 6 of 8 at 7.5 ns:
  the crossing now spans more core cycles, and the run's timing constants are release 1.1's. The
  run still passes; its reach is lower.
- The abstract's gate areas on 17 inputs differ from release 1.0's, so the chip's antenna check
  must be repeated.
- The same four mutants survive as in releases 1.0 and 1.1; no new one.
- The weaknesses of releases 1.0 and 1.1 below that concern the RTL, the bench and the model
  hold for release 2.0 too, since its RTL is release 1.1's.

### Release 1.0

The RTL was frozen at 9166321 and changed since once, in 927a19f, after run `desc_idle`
failed: with every carrier idle at full rate, a host descriptor access waited until the stream
stopped. The frozen outline is held by the floorplan settings: a core of 3517.92 x 880.74 um and
a die of 3538.08 x 903.42 um (3.196 mm2), which the specification's limits bound.

Closed: the specification, interface and review documents, with findings R1 to R9, S1 to S5
and T1 to T6 covered by named runs or assertions; the bit-exact reference model with its
converter sweep (worst angle error 0.53 LSB over all 2^28 inputs) and its cases; the full-size
RTL; the self-checking testbench with twelve runs, among them both register-port collisions
reached cycle for cycle (`seed_race`, `desc_race`) and descriptor accesses with every carrier
idle at full rate (`desc_idle`); constraints by mode; synthesis, floorplan, scan, placement,
clock tree, decoupling, routing and GDS; the static IR drop at the chip grid's feed points; the
hand-off views and their check; the project's own checks (scan shift through all eight chains,
known control outputs after reset in four-state simulation of the netlist, clock gating per
write in the register file, utilization at the floorplan, clock insertion of registers and
memories, the loop bound, the views).

Open: nothing. `signoff/pending` is gone, since the release run left no item open. The
README's figures come from rel4 and, where a run column names it, from c2, the working-tree
run that built the same layout database.

Known weaknesses, each left as it is:

- Release 1.0 can grant a register access to a memory in the cycle in which the core reset
  synchronizer has raised the memory block signal but the core reset has not yet asserted
  (finding U3). The macro's enables are held off, so the access is not made, while its
  acknowledge flop is set on the reset's edge and cleared a reset-tree delay later; in the
  netlist that pulse can reach `reg_ack`, so a `DESC` high-half write can be acknowledged
  without having been made. In RTL simulation the flop is set and cleared at once, so only the
  assertion of `eco/01` shows it (`make eco-grant-1-0` at da23b42). Release 1.1 gates the grant.

- Hold slack at sign-off is +0.011 ns, on the path from `rst_n` to its synchronizer's first
  flop in shift mode at the fast corner (run c2). Functional hold is +0.052 ns. The clock
  tree's slew aim of 100 ps shortened the insertion delay and moved that margin; no repair
  targets it.
- Four mutants survive: a redundant reload of the register port's access registers, the queue
  memory's reset block (the queue is emptied by the reset), `capture_pending` without reset
  (cleared a cycle later inside the reset) and the snapshot select of the first slot after a
  core reset (that slot is always idle). None changes an output in functional mode.
- Runs `seed_race` and `desc_race` count their hits at the pins, from the slot schedule and the
  crossing's latency (4.3 to 5.3 core cycles) measured on this RTL, since sign-off allows no
  probe inside the design. Two of the eight `desc_race` trials land after the write-back.
- The bound of 12 `reg_clk` cycles in `desc_idle` comes from measured accesses plus a margin,
  not from a derivation.
- The acquisition's frequency estimate rests on the preamble's phase differences, so about one
  burst in 40 slips a cycle at QPSK 9 to 10 dB Es/N0 in the model (none at 12 dB and above).
- The converter's magnitude bound (-1.29 to +0.70 LSB) is measured by the exhaustive sweep, not
  derived.
- The cell count (48,704 at ten carriers) is 52% above the planned 32,000, within the
  specification's ceiling of 64,000. The converter (about 7,000 cells) and the register file's
  multiplexers are the largest parts.
- The kit's extraction rules hold one nominal corner. The views' SPEF and Liberty take max and
  min RC as that extraction with its capacitance scaled by 1.12 and 0.88, as sign-off does;
  resistance is not scaled.
- The timing models can't carry the resets' bound, which ignores clock latency, so their setup
  arcs for `rst_n` and `reg_rst_n` are optimistic; the integration notes ask for the reset pulse
  width instead.
- The clock tree's slew aim raised sign-off's clock skew from 0.149 ns (rel) to 0.156 ns (rel4,
  0.164 ns in the trial clock1) and the clock trees' power by 2.4 mW; why the skew rose while the
  spread over all sinks fell was not found.
- The stricter antenna deck of the kit notes was not run; sign-off's antenna check passes.

### Release 1.1

Closed for release 1.1: the specification and interface of the clear, the host procedure and
the rows of requests that meet (findings U1 to U5 in the design review, each with the run that
covers it); the patches in `eco/` and the patched copy; the patched bench with four new runs and
the grant assertion, seen failing on release 1.0's RTL (`make eco-grant-1-0`, in `make test` at da23b42);
the ECO stage in `flow/` with a database after each step; its sign-off configuration with the
frozen table, the list of removed cells and size goals; CI with the ECO's function checks (runs
ci8, 760 s, and ci9 at abb2d79, 675 s, each on a clean clone with an empty HOME); the views of 1.1 and their check; the release run rel6.

Open: nothing for release 1.1. `signoff/pending` does not exist.

Known weaknesses of release 1.1, each left as it is:

- The bench may hold twelve runs, so the patched list drops `drift_pos`, `drift_neg`, `tags`
  and `seed_race` for the four new runs; those four run on the patched RTL only through `make
  eco-bench-1-0` at da23b42 (`make bench-1-0` on the main line), in `make signoff` and not in CI.
- The interface's rows for a clear in each phase of a register-port reset are stated but not
  tested: `reg_reset` still resets around `DESC` writes only.
- `result_poll`, `result_clear` and `grant_block` find their windows from the pins with timing
  constants of this RTL (the record is written in the 25th cycle of a burst's last slot; the
  crossing takes 4.3 to 5.3 core cycles), as `seed_race` and `desc_race` do; the record's write
  cycle is not in the specification's slot schedule. 4 of 6 torn-pair trials, 6 of 8 race
  trials and 4 of 20 grant trials land in their windows.
- The ECO's size goals were written after the first trial patch (e1: 87 cells added, 169
  removed), from the plan's estimate of 64 write-data gates and about 20 for the decode, grant
  and next state, and the 128 cells of the old multiplexer; they are bounds, not fitted values.
- The ECO took out 171 fill cells where its new cells had no free span within 10 um, 42 of them
  decap cells (1.4 pF of release 1.0's 998 pF), and put plain fill back, since decap laid
  after routing can break Metal1 spacing (run e6).
- The patched bench's start-up clears move the workload's power window to 48,874 to 105,116 ns
  (19,916 to 76,159 ns in release 1.0), with the same length and traffic.
- The same four mutants survive as in release 1.0; no new one.
