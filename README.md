# Snowcap-CTR

Snowcap-CTR (`snowcap_ctr`) is the carrier and timing recovery block of a satellite return-link
burst demodulator. It takes time-interleaved MF-TDMA carriers from the channelizer, recovers
symbol timing with a Farrow interpolator and a Gardner loop and carrier phase with a
decision-directed QPSK and 8PSK loop, seeds each burst from its preamble, and hands 32-bit soft
symbols to the LDPC decoder. It is one flat block on IHP SG13G2 with seven SRAMs, clocked at
7.5 ns, with ten carriers sharing 66.7 Msym/s.

![Routed layout of snowcap_ctr](doc/images/snowcap_ctr_routed.png)

The picture shows run rel after detailed routing: the preamble memories on the north edge, the
descriptor, result and queue memories on the south edge, and the register file's region in the
middle of the band (`make flow-layout-picture picture`, scaled with ImageMagick).

The block is not signed off. Its first whole sign-off run (rel) passed 29 checks and failed one,
`record`, because `runs/signoff.csv` did not exist before that run. The file has since been
written from the same layout and committed, and the item stands in `signoff/pending` until a
whole run has compared against it.

## Targets and results

Figures come from commit 983c561 (RTL frozen at 9166321), run from a clean checkout. Run rel is
`make signoff` there: the flow to GDS, the whole `signoff run signoff/snowcap_ctr.toml`, and the
project's own checks on the routed design. Run ci2 is `make test`, the CI sequence, on the same
RTL. Records are in [runs/](runs/README.rst).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, slow corner, OCV, extracted | 7.5 ns, setup slack >= 0 | +0.435 ns, worst over both modes and all corners | rel |
| Hold, fast corner | slack >= 0 | +0.081 ns | rel |
| Register-port clock | 20 ns, asynchronous to the core | crossings listed and bounded at 7.5 ns; `crossings`, `constrained`, `exceptions` pass | rel |
| Scan shift | 25 MHz, modes func and shift | both modes timed at slow, typical and fast (`slack`, 42 items); all eight chains shift in simulation | rel |
| Uncertainty | 225 ps setup, 50 ps hold | in the SDC; `sdc` passes | rel |
| Port budgets | 3.0 ns, 3.4 ns, 11 ns | from the mean clock arrival; `sdc` and `clocks` pass | rel |
| Sustained workload | 66.5 Msym/s | 66.67 Msym/s, 2,335 data symbols delivered bit-exact | rel |
| Loop bound | 20 cycles | write-back 14, 17 and 19 cycles after the read on ports 0, 1 and 2, asserted on every read and write-back | rel |
| Cells | about 32,000, ceiling 64,000 | 48,578 at ten carriers (11: 49,868, 12: 50,611, both at fe7a3c6) | rel, count11, count12 |
| Outline | 4:1 at 52%, fixed at RTL freeze | core 3517.92 x 880.74 um (51.9% at the floorplan), die 3538.08 x 903.42 um | rel |
| Edges | channelizer north, decoder south, register port and clocks west | 168 pins on their edges | rel |
| Layers | Metal1 to Metal5 and TopMetal1 | `routing` passes with TopMetal1 as the top layer | rel |
| Static IR drop | 3% per rail | 0.09% (VDD), 0.07% (VSS), fed over every TopMetal1 pin (estimate) | rel |
| Register file | gated per write, in its region | 30 clock gates for 10 entries x 3 groups, each opened by its own port's write; all its cells inside the region | rel |
| Clock tree | IHP fanout limit of 8 | clk: insertion 2.25 to 2.69 ns, skew 0.44 ns (own check, extracted, slow corner); `clocks` passes (sign-off skew 0.149 ns, port skew 0.070 ns); reg_clk: 0.46 to 0.51 ns, skew 0.05 ns | rel |
| Power | | 84.7 mW at the workload | rel |
| DRC and LVS | clean | DRC with the extra rules: 0 markers; LVS passes; router violations 0; antenna passes | rel |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 90% | rel |
| Coverage | 90% of lines and branches | 99.6% and 99.0% | rel |

## Closed and open

The RTL is frozen at 9166321. The frozen design fixes the outline at a core of 3517.92 x 880.74
um (3.098 mm2) and a die of 3538.08 x 903.42 um (3.196 mm2), measured by synthesis and floorplan
from a clean checkout of a04ee4d. Since then an RTL change needs a reason from a report, a review
or a failing test, named in its commit.

Closed: the specification, interface and review documents, with the review's findings R1 to R9
and S1 to S5 covered by named runs or assertions; the bit-exact reference model with its
converter sweep (worst angle error 0.53 LSB over all 2^28 inputs) and its cases; the full-size
RTL with every unit and the seven SRAMs, frozen with its outline; the self-checking testbench
with nine runs, 28 of 30 and 18 of 20 mutants caught and 99.6% line coverage; constraints by
mode; synthesis, floorplan, scan, placement, clock tree, routing and GDS; the project's own
checks (scan shift through all eight chains, known control outputs after reset in four-state
simulation of the netlist, clock gating per write in the register file, utilization at the
floorplan, clock insertion and skew, the loop bound).

Open: the `record` item of sign-off, pending a whole run against the committed figures; the
static IR drop with the chip grid's real feed points in place of every block pin.

Known weaknesses, each left as it is:

- Four mutants survive: a redundant reload of the register port's access registers, the queue
  memory's reset block (the queue is emptied by the reset), `capture_pending` without reset
  (cleared a cycle later inside the reset) and the snapshot select of the first slot after a
  core reset (that slot is always idle). None changes an output in functional mode.
- The bench applies register accesses where their outcome does not depend on the cycle. A host
  seed post racing acquisition's post in the same slot, and a host descriptor write landing
  between a fetch's read and its write-back, are designed for (the later post wins whole, the
  write waits) but not reproduced cycle for cycle by any run.
- The acquisition's frequency estimate rests on the preamble's phase differences, so about one
  burst in 40 slips a cycle at QPSK 9 to 10 dB Es/N0 in the model (none at 12 dB and above).
- The converter's magnitude bound (-1.29 to +0.70 LSB) is measured by the exhaustive sweep, not
  derived.
- The cell count (48,578 at ten carriers) is 50% above the planned 32,000, within the
  specification's ceiling of 64,000. The converter (about 7,000 cells) and the register file's
  multiplexers are the largest parts.
- The stricter antenna deck of the kit notes was not run; sign-off's antenna check passes.

## Using the repository

`make test` is the test command and the CI sequence: it checks that the cases are current,
sweeps the converter model, runs the sign-off function checks (bench, coverage, mutants), and
takes the flow through placement with the floorplan check, equivalence of the placed netlist
with the RTL and the early sign-off run. `make signoff` rebuilds the layout to GDS and runs the
whole sign-off command and the project's own checks. Other targets are `make bench`,
`make cases`, `make flow` (to GDS and the routed picture), `make checks` and `make sweep`.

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
| `doc/` | specification, interface and design review |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | floorplan, scan, placement, clock tree, routing and GDS scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | run table and records |
| `tools/` | tool include, synthesis script, hooks, versions |
