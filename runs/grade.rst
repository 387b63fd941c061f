Release 2.0 runs at 150 MHz
===========================

Release 2.0 closes the block with its core clock at 6.667 ns, as a new layout of release 1.1's
function built from RTL. Setup is sign-off's or the flow's at the slow corner (1.08 V, 125 C)
with 5% OCV and 225 ps of uncertainty, hold at the fast corner, as each row says. Every flow run
was ``make flow views FLOW_RUN=RUN`` in the working tree at the commit named, with four threads.

Fold of release 1.1
-------------------

Commit b35e2f6 applied release 1.1's four patches to ``rtl/``, ``tb/``, ``model/`` and
``design.json`` and generated ``tests/cases`` again. ``tb/snowcap_ctr_tb.sv`` equals the held
testbench byte for byte, and ``rtl/``, ``model/`` and ``tests/cases`` equal the patched copy
that ``make eco-src`` builds at da23b42 (``diff -r``, no difference). The held testbench reads its
cases from ``build/eco/src/tests/cases``, the copy's folder, so ``make bench-data`` puts
``tests/cases`` there before every run that simulates it.

Run rb1, ``make releases-1 SIGNOFF_JOBS=4`` at 06c2a1a, checked da23b42 out in a worktree
under ``build/`` and ran its ``make signoff SIGNOFF_FLAGS=--release`` there. No lock was
compared, since the held files now hold release 2.0's testbench and the worktree has none beside
it. It printed both verdicts and was then cut off by a stop of the machine, before the own
checks, release 1.0's bench runs and the comparison of the layouts::

    SIGNOFF PASS snowcap_ctr: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS snowcap_ctr_eco: 31 passed; not applicable: lock, levels, faults

Run rb2 was the same command again, at 06c2a1a with four sign-off jobs, from 10:25 to 11:40
beside other runs. It ended with both verdicts, all nine status items 0, and the routed DEFs
of both layouts equal byte for byte to run rel6's::

    SIGNOFF PASS snowcap_ctr: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS snowcap_ctr_eco: 31 passed; not applicable: lock, levels, faults
    views_1_0: 0  signoff_1_0: 0  checks_1_0: 0  floorplan_1_0: 0
    views_1_1: 0  signoff_1_1: 0  checks_1_1: 0  floorplan_1_1: 0  bench_1_0_on_1_1: 0
    make signoff at da23b42: exit 0
    build/flow/main/final.def: OK
    build/eco/main/final.def: OK
    build/flow/main/final.gds: FAILED
    build/eco/main/final.gds: FAILED

Its figures equal the release's: setup +0.4245 ns and hold +0.0112 ns for release 1.0, +0.4223
ns and +0.0112 ns for release 1.1, 88.92 and 88.93 mW. Neither GDS matched rel6's hash. The GDS
writer stamps the time of writing into every library and structure header: a second merge of
release 1.0's rebuilt DEF differed from rb2's GDS in 2,928 bytes, all of them in those dates,
and gave the same digest with the dates set to zero (``scripts/gds_digest.py``). rel6's GDS files
are not kept, so its GDS can be compared with rb2's only through the DEFs they were merged from,
which are equal. Commit 6b7ae69 makes ``make releases-1`` compare the DEFs with rel6's hashes and
the GDS with digests taken from rb2 (``runs/releases_1.gds_digest``); that comparison was run on
rb2's worktree and passed. The releases are therefore rebuilt byte for byte in their routed
DEFs, and in their GDS up to the write dates.

RTL at the grade, and triage
----------------------------

Run t1 (commit 47e93c6) is the first layout of the folded RTL at 6.667 ns, with scan flops,
clock gates, OCV and uncertainty in. The flow's own figures were:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - placed (ideal clocks)
     - +0.553
     - -0.295 (before hold repair)
   * - clock tree
     - +0.419
     - +0.055
   * - global route
     - +0.372
     - +0.064
   * - routed, extracted
     - +0.415
     - +0.054

Sign-off on t1 (``--only design,sdc,slack,constrained,clocks,electrical,exceptions``) passed
all seven checks with setup +0.1905 ns and hold +0.038 ns. Its worst setup path is the register
port's read path, from ``u_preamble_mem2.read_data[40]`` to ``u_reg_port.core_read_data[8]``.
The abstract differed from release 1.0's: ``place_pins`` follows the netlist, and 160 of the
166 signal pins had moved. Commit 07e0eec places every signal pin at release 1.0's layer and
shape from the committed abstract (``flow/pins.tcl``, written by ``flow/pin_places.py``), and
run t2 (07e0eec) has all 166 pins where release 1.0's routed DEF (rel6) has them.

``flow/report_endpoints.tcl`` timed each saved database again and counted the setup endpoints
below a slack by class. Timed this way, t2's placed database has failing endpoints in one class,
where the flow's own report at the end of placement had read +0.549 ns. The difference lies in
nets that the last setup repair of placement had buffered: a ``sg13g2_buf_1`` placed at the
descriptor memory drives 0.24 pF to loads 1 mm away, which the timed-again database sees and the
placement session did not. The clock-tree stage starts from that database and repairs it::

    stage placed, setup endpoints below 0.000 ns at the slow corner: 10
    u_reg_port                      10  worst -0.370 u_reg_port.core_read_data[2]$_DFFE_PP_/D
                                          from u_descriptor_mem.read_data[2]$_DFF_P_/Q
    stage grt, setup endpoints below 0.333 ns at the slow corner: 0

Below 0.333 ns (5% of the period) at placement there are 33 endpoints: 16 in ``u_reg_port``,
6 in the symbol queue (``out_ready`` to the level, +0.025 ns), 4 in the timing loop, 3 in the
converter, 2 in the register file (from ``access_address``), one each in the carrier loop and
the derotator. The memory enables, which the plan expected to need an RTL change, have none.

The failing class is the one that the plan named: read data from a memory's read register,
through the top level's read select and the register port's half select, into
``core_read_data``. Its time goes into the wire from the memories, up to 3 mm away along the
strips, to the register port at the west edge, not into the decode, so decoding the select from
the held address would not shorten it, and only a new register-port cycle would. Placed timing
misses by 0.370 ns, 5.5% of the period, on the database timed again (the placement session's
own report read +0.549 ns); repair closes the class at the clock-tree stage, and sign-off passes
on it with +0.19 ns (t1), so no RTL change was made. The 2.0 RTL is release 1.1's,
frozen at b35e2f6.

Function at 6.667 ns
--------------------

Run f1, ``make function`` at 47e93c6 (design file at 6.667 ns): lock, design, bench, coverage
and mutants passed. The workload measured 75.0 Msym/s with 2,335 data symbols delivered
bit-exact, lines 99.6% and branches 99.0%, mutants 93.3% (28 of 30) and 90% in control (18 of
20), with the four survivors of release 1.0 and 1.1 and no new one. Run b1, ``make bench-1-0``,
passed release 1.0's twelve runs on this RTL at 6.667 ns. Run b0 ran the same twelve at 7.5 ns
from a scratch design file, for the counts before the grade. The register port is unchanged, so
the counts show only the clock:

.. list-table::
   :header-rows: 1

   * - Run and figure
     - 7.5 ns (b0, and make bench at b35e2f6)
     - 6.667 ns (b1, f1)
   * - ``seed_race``, race writes that met the raced update
     - 10 of 10
     - 10 of 10
   * - ``desc_race``, the same
     - 6 of 8
     - 3 of 8
   * - ``result_poll``, low-then-high pairs torn by a record
     - 4 of 6
     - 4 of 6
   * - ``grant_block``, accesses granted in the block cycle
     - 4 of 20
     - 4 of 20
   * - ``desc_idle``, worst ``DESC`` acknowledge (bound 12 ``reg_clk`` cycles)
     - 8.5 cycles (read), 7.5 (writes)
     - 7.5 cycles (read), 6.5 (writes)

Layout t2
---------

Run t2 took 5 minutes from synthesis to the views. A stop of the machine emptied ``build/``,
and t2 was built again at 06c2a1a, whose flow differs from 07e0eec's only by the report script:
the same routed figures, and views equal byte for byte to those committed from the first build. The flow's figures: placed +0.549 ns (ideal
clocks), clock tree +0.358 ns and hold +0.055 ns, global route +0.354 ns and +0.071 ns with 84
entries in the congestion report (t1: 134; release 1.0: 158), routed and extracted +0.350 ns and
+0.081 ns, 0 router violations, design area 1.715 mm2 with the memories. The project's own
checks on t2 (``make checks checks-views``) all passed: the eight chains shift, the control
outputs are known after reset, the register file's 30 gates each open on their own port's
write, utilization at the floorplan is 51.92%, clock insertion of the registers is 2.043 to
2.190 ns and of the memories 2.023 to 2.137 ns (slow corner, extracted, no derates), the loop
bound holds at 14, 17 and 19 cycles, and the views agree with the layout (Liberty within 7.1 ps
of flat timing). The floorplan check passed on the placed and routed DEF.

The abstract of t2 equals release 1.0's in its pins, shapes, obstructions and supplies. It
differs in one attribute: the ``ANTENNAGATEAREA`` of 14 inputs, the gate area of the buffer
behind the pin, which repair chose again at the new period (``reg_clk`` 1.9344 to 3.8688,
``rst_n`` 0.7254 to 0.3146, ``scan_mode`` 2.3413 to 1.5873, ``out_ready`` 0.2132 to 0.3146,
``reg_rst_n`` 0.2132 to 0.1807, and nine channelizer inputs between 0.1092, 0.1807 and
0.2132 um2). The views of t2 were committed in 06c2a1a.

Sign-off on t2
--------------

Run s1 was the whole sign-off on t2 (``signoff run signoff/snowcap_ctr.toml -D run=t2 -j 8
--record``, at 06c2a1a). It missed setup by 0.035 ns on one endpoint of 24,329 in func at the
slow corner, a path from the register port's held address to ``core_read_data[11]``, where the
flow's last report had read +0.350 ns::

    FAIL  slack        41 of 42 items passed, 610 s
            fail setup/func/slow_1p08V_125C: -0.035434 ns (at least 0),
            u_reg_port.access_address[2]$_DFFE_PP_/Q to u_reg_port.core_read_data[11]$_DFFE_PP_/D;
            1 of 24329 endpoints miss, by 0.03543 ns in all

Twenty-six other checks had passed when s1 was stopped during DRC, since the layout was to
change: among them electrical, clocks, sdc, constrained, exceptions, routing, macros, power,
lvs, gatesim, ir, crossings, equivalence, bench, coverage and mutants. Its figures are not used
below.

Two differences between the flow's timing and sign-off's made the 0.385 ns. Timed in the flow's
own tool on t2's routed database with the SPEF scaled by 1.12 and 0.88, as sign-off scales its
extraction for the slow and fast corners, the path read +0.0155 ns: the flow's routed repair and
its last report had timed the nominal extraction. Of the 51 ps left to sign-off, the clock
arrivals differed by 33 to 34 ps at both ends and the data by 84 ps, spread over every stage: the
platform's wire values give the vias a tenth of the resistance that the technology LEF gives
them (2 ohms against 20 on Via1 to Via4), the database kept those values, and the flow's
extraction used them, while sign-off's extraction sets the LEF's.

Three changes to the flow answered this, none to the RTL:

- Commit 193773c reads each cut's resistance from the technology LEF and sets it after the
  platform's wire values, in every stage and before the views' extraction.
- Commit ff0c90e adds a timing ECO stage on the routed database (``flow/eco_timing.tcl``,
  ``make flow-eco-timing``). It times the routed layout on the two corners' scaled parasitics,
  sizes up the slowest resizable cell on each path below 0.05 ns, legalizes the resized cells
  among locked ones, and routes their nets again; its final report is on the scaled parasitics
  too. On t2's database it sized one cell (``rebuffer5551``, ``sg13g2_buf_1`` to
  ``sg13g2_buf_2``), routed two nets again, and read +0.026 ns after extraction with the LEF's
  via resistances (scratch run eco_try, not kept).
- Commit 4d6547d keeps the net between each signal port and its buffer as ``buffer_ports``
  wired it. Run t3 (193773c and ff0c90e) met setup at sign-off with +0.266 ns (``--only
  slack,electrical``), but a repair had hung the core reset synchronizer's first flop on
  ``rst_n`` itself: ``port_buffers`` failed, and the reset's hold in shift mode, which the
  layout does not time, missed by 0.036 ns at the slow corner.

Layout t4
---------

Run t4 (4d6547d) is the layout of release 2.0. ``make flow views FLOW_RUN=t4`` took about 9 minutes, with other runs beside it.
The flow's figures, setup at the slow corner and hold at the fast one; up to ``routed`` on the
nominal extraction or estimates, from ``routed, corners`` on the scaled corner parasitics:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - placed (ideal clocks)
     - +0.484
     - -0.291 (before hold repair)
   * - clock tree
     - +0.321
     - +0.050
   * - global route (80 entries in the congestion report)
     - +0.367
     - +0.054
   * - routed, nominal extraction
     - +0.385
     - +0.090
   * - routed, corners
     - +0.310
     - +0.070
   * - after the timing ECO (no endpoint below 0.05 ns, no cell sized)
     - +0.310
     - +0.070

The router left 0 violations and the antenna check 0 nets. Design area is 1.726 mm2 with the
memories (56% of the core). 163 port nets were kept as buffered. Sign-off on t4 with ``--only
slack,electrical,clocks,sdc,constrained`` passed all five: setup +0.280 ns (func, slow), hold
+0.087 ns (fast), 30 ps below the flow's last figure.

The abstract of t4 equals release 1.0's in its pins, shapes, obstructions and supplies, and
differs only in the ``ANTENNAGATEAREA`` of 17 inputs, the gate area of the cells behind each pin,
which repair chose again at the new period: ``clk`` and ``reg_clk`` 1.9344 to 0.9672 um2,
``scan_mode`` 2.3413 to 1.6159, ``rst_n`` 0.7254 to 0.1807, ``out_ready`` 0.2132 to 0.7254,
``reg_rst_n`` 0.2132 to 0.1807, and eleven channelizer and scan inputs between 0.1092, 0.1807 and
0.2132 um2. The views of t4 were committed in e54095a.

The project's own checks on t4 (``make checks checks-views`` on its routed netlist, database
and SPEF, and the floorplan check on its routed DEF) all passed: the eight chains shift (1,692
flops in each of chains 0 to 5, 1,693 in chain 6, 88 on ``reg_clk`` in chain 7), ``in_ready``,
``out_valid`` and ``reg_ack`` are known after reset in four-state simulation, the register
file's 30 gates each open on their own port's write, utilization at the floorplan is 51.92%,
clock insertion of the registers is 2.069 to 2.224 ns and of the memories 2.101 to 2.147 ns
(slow corner, extracted, no derates; ``reg_clk`` 0.544 to 0.556 ns), the loop bound holds at 14,
17 and 19 cycles, the views agree with the layout (Liberty within 7.1 ps of flat timing at the
slow corner and 2.7 ps at the fast one, in 320 port checks each), and the floorplan check passed
(utilization 55.7% after routing, 14,686 register-file cells in the region, 11,933 flops in the
eight chains).

Sign-off on t4
--------------

Run s2 is the whole sign-off on t4 with the record written (``signoff run
signoff/snowcap_ctr.toml -D run=t4 -j 8 --record``, at e54095a in the working tree, beside the
own checks and CI rehearsal ci11 for its first 20 minutes). It took 115 minutes, most of them
in DRC, which ended 104 minutes in; the deck now runs 862 rules against release 1.0's 590. The
times below are those at which each check ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 43 s
    PASS  slack        42 of 42 items passed, 466 s
    PASS  clocks       16 of 16 items passed, 1117 s
    PASS  power        4 of 4 items passed, 1326 s
    PASS  lvs          12 of 12 items passed, 1452 s
    PASS  ir           2 of 2 items passed, 1721 s
    PASS  mutants      2 of 2 items passed, 1957 s
    PASS  drc          3 of 3 items passed, 6263 s
    PASS  goals        9 of 9 items passed, 0 s
            period_ns 6.667 (at most 6.667)
            bench_msym_per_s 75 (at least 74.99)
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_msym_per_s=75 bench_workload_start_ns=48253 bench_workload_end_ns=98256
      bench_data_symbols=2335 synth_cells=48679 die_area_um2=3.1964e+06 core_area_um2=3.0984e+06
      cell_area_um2=1.2286e+06 wire_length_um=4.7291e+06 power_mw=98.417 period_ns=6.667
      setup_slack_ns=0.28041 hold_slack_ns=0.086656 timed_endpoints=60968 exceptions=12
      excepted_endpoints=344 max_delays_ns=6.667
    SIGNOFF PASS snowcap_ctr: 30 passed; not applicable: frozen, levels, faults, record

The other checks passed as well: rebuilt, design, size, structure, placement, grid, coverage,
antenna, crossings, equiv, parasitics, electrical, corners, rtl, constrained, exceptions, sdc,
routing, macros and gatesim. Its figures, from ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - s2 (t4)
   * - Setup, worst (func, slow)
     - +0.2804 ns, ``u_input.capture_memory[0]`` to the inputs of preamble memory 1
   * - Hold, worst (fast, func and shift)
     - +0.0867 ns, between two register-file flops
   * - Hold of ``rst_n`` into its synchronizer in shift mode, slow corner
     - +0.277 ns (t3: -0.036 ns)
   * - Cells after synthesis, placed cells, cell area
     - 48,679; 62,700; 1.2286 mm2
   * - Power at the workload (typical corner)
     - 98.42 mW: clock trees 17.12 mW, memories 1.22 mW
   * - IR drop at the feed points
     - VDD 0.098% (1.17 mV), VSS 0.085% (1.01 mV)
   * - Clock latency, skew, port skew, slew
     - 2.223 ns, 0.169 ns, 0.074 ns, 67 ps
   * - Wire length, vias
     - 4.729 m, 534,384
   * - Router violations, DRC markers, LVS
     - 0, 0, pass
   * - Workload
     - 75.0 Msym/s, 2,335 data symbols, window 48,253 to 98,256 ns
   * - Mutants, coverage
     - 93.3% and 90% (the same four survivors); lines 99.6%, branches 99.0%

``runs/signoff.csv`` holds s2's 17 figures for ``snowcap_ctr``; the rows of
``snowcap_ctr_eco``, which release 1.1's configuration at da23b42 recorded, stand as they were
and are compared by no configuration on the main line.

Release run rel7
----------------

Run rel7 is the release run: ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
26170c9, beside the locked limits, from 13:31 to 14:17 (46 minutes, eight sign-off jobs). Its
flow rebuilt t4's routed DEF byte for byte (sha256 ``f3717ba32b4b...``), with the same GDS digest
(``3961ebad313e...``) and the same abstract. The lock and the record were compared::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 45 s
    PASS  slack        42 of 42 items passed, 408 s
    PASS  drc          3 of 3 items passed, 1922 s
    PASS  ir           2 of 2 items passed, 2116 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_msym_per_s=75 ... power_mw=98.417 period_ns=6.667 setup_slack_ns=0.28041
      hold_slack_ns=0.086656 timed_endpoints=60968 exceptions=12 excepted_endpoints=344
      max_delays_ns=6.667
    SIGNOFF PASS snowcap_ctr: 31 passed; not applicable: frozen, levels, faults
    views: 0
    signoff: 0
    checks: 0
    floorplan: 0
    bench_1_0: 0
    make signoff: exit 0 after 2745 s

The other 24 checks passed as in s2, with the same figures. Every own check passed (all eight
chains, reset outputs, register-file gating, utilization 51.92% at the floorplan, clock trees,
loop bound, views within 7.1 and 2.7 ps, floorplan check), and release 1.0's twelve bench runs
passed on this RTL at 6.667 ns. Release 2.0 is commit 26170c9, signed off.


