# Snowcap-CTR

Snowcap-CTR (`snowcap_ctr`) is the carrier and timing recovery block of a satellite return-link
burst demodulator. It takes time-interleaved MF-TDMA carriers from the channelizer, recovers
symbol timing with a Farrow interpolator and a Gardner loop and carrier phase with a
decision-directed QPSK and 8PSK loop, seeds each burst from its preamble, and hands 32-bit soft
symbols to the LDPC decoder. It is one flat block on IHP SG13G2 with seven SRAMs, clocked at
7.5 ns, with ten carriers sharing 66.7 Msym/s.

![Placed layout of snowcap_ctr](doc/images/snowcap_ctr_placed.png)

The picture shows run ci1 after detailed placement: the preamble memories on the north edge, the
descriptor, result and queue memories on the south edge, and the register file's region in the
middle of the band. `make flow-picture picture` remakes it (ImageMagick scales the flow's picture).

The block is not signed off. The flow stops at placement for now: there is no clock tree,
routing or GDS yet, so the whole sign-off run has not been made.

## Targets and results

Figures come from commit fe7a3c6, run from a clean checkout. Run ci1 is `make test` there
(records in [runs/](runs/README.rst)); cov1 is `signoff run signoff/snowcap_ctr.toml --only
coverage` on the same commit.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, slow corner with OCV | 7.5 ns, setup slack >= 0 | +0.243 ns after placement, not routed | ci1 |
| Hold, fast corner | >= 0 | -0.225 ns before the clock tree, not repaired yet | ci1 |
| Register-port clock | 20 ns, asynchronous | constrained, crossings bounded at 7.5 ns; `sdc`, `constrained`, `exceptions` pass (early run) | ci1 |
| Scan shift | 25 MHz, modes func and shift | both modes constrained and judged by the early run; eight chains shift in simulation | ci1 |
| Uncertainty | 225 ps setup, 50 ps hold | in the SDC; `sdc` passes | ci1 |
| Port budgets | 3.0 ns, 3.4 ns, 11 ns | in the SDC from the mean clock arrival; `sdc` passes | ci1 |
| Sustained workload | 66.5 Msym/s | 66.67 Msym/s, 2,335 data symbols delivered bit-exact | ci1 |
| Loop bound | 20 cycles | write-back 14, 17 and 19 cycles after the read on ports 0, 1 and 2; assertion on every read and write-back | ci1 |
| Cells | about 32,000, ceiling 64,000 | 48,491 at ten carriers (11: 49,868, 12: 50,611) | ci1, count11, count12 |
| Outline | 4:1 at 52% | core 3516.5 x 880.7 um, 51.9% at the floorplan | ci1 |
| Edges | channelizer north, decoder south, register port and clocks west | 168 pins on their edges | ci1 |
| Register file | gated per write, in its region | 30 clock gates for 10 entries x 3 groups; 10,911 cells inside the region | ci1 |
| Layers | Metal1 to Metal5 and TopMetal1 | set in the flow; not routed yet | ci1 |
| Static IR drop | 3% per rail | not measured yet | |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% and 80% | ci1 |
| Coverage | 90% of lines and branches | 99.6% and 99.0% | cov1 |

## Closed and open

Closed: the specification, interface and review documents; the bit-exact reference model with
its converter sweep (worst angle error 0.53 LSB over all 2^28 inputs) and its cases; the
full-size RTL with every unit and the seven SRAMs; the self-checking testbench with its nine runs
and the mutant bar; constraints by mode; synthesis, floorplan, scan and placement at 7.5 ns; the
floorplan and scan check; equivalence of the placed netlist with the RTL.

Open: clock tree, routing, fill and GDS; the whole sign-off run and its pending list; the outline
is not frozen (RTL freeze is still ahead); IR drop; hold repair.

## Using the repository

`make test` is the test command: it checks that the cases are current, sweeps the converter
model, runs the sign-off function checks with mutants, and takes the flow through placement with
the floorplan check, equivalence and the early sign-off run. Other targets are `make bench`,
`make cases`, `make flow-place`, `make checks` (the project's own checks that sign-off does not
make) and `make flow-picture`.

The project needs the installed sign-off command `signoff`, which judges every result (its
configuration is in `signoff/`), the IHP SG13G2 kit under `$PDK_ROOT`, Verilator, OpenROAD for the
layout picture, Python 3 with NumPy, and the synthesis, layout, simulation and equivalence tools
named in [tools/](tools/README.rst), which also gives their versions and the step each one runs.

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench |
| `model/` | bit-exact reference model and case generator |
| `tests/cases/` | generated test cases |
| `doc/` | specification, interface and design review |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | floorplan, scan, placement and check scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table and records |
| `tools/` | tool include, synthesis script, versions |
