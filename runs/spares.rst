Release 2.2: spare cells
========================

Release 2.2 is release 2.1 with spare cells for metal-only changes: a new base layout built
by the main flow from release 2.1's frozen RTL (28a1910), with every target of release 2.1.
The spares are described in the Snowcap-CTR specification, section Spare cells. Each run
below is ``make flow FLOW_RUN=NAME`` in the working tree unless it says otherwise, and its
timing is the flow's own on sign-off's corner parasitics after the timing ECO stage, unless
it names sign-off.

Release 2.1 in the working tree
-------------------------------

Run ref21 is ``make flow FLOW_RUN=ref21`` at 6c6d441, the last commit of release 2.1's line.
Its routed DEF equals release 2.1's (run w3 and the release run rel8) byte for byte, sha256
``6b94eed39122...``, with the same GDS digest, so the layouts below are compared with it.
The flow took 4 minutes 33 seconds on four threads.

First layout with spares
------------------------

Run sp1 made 85 clusters on the first grid (three rows of 22 or 23 over the band and 18 in
the free ends of the strips) in the global placement stage, with the chains stitched after
them. The floorplan check found 8 chains holding all 12,287 flops, placement kept the spare
ties as made (``RSZ-9924 510 tie(s) keep several loads, up to 8``), and the equivalence
checker proved the placed netlist, spare flops included, equal to the RTL with registers
free. Its routed layout met setup by +0.075 ns on the corner parasitics, against +0.293 ns for
ref21, on the register port's read path from ``access_address[0]`` to
``core_read_data[15]``, a class of path that placement moves from run to run.

``signoff run ... -D run=sp1 --only slack,electrical,clocks,constrained,structure`` passed
slack, electrical, clocks and structure and failed ``constrained``::

    fail endpoints/func: 243 endpoints are unconstrained: u_acquisition.g_stage[2].held[14]$_DFF_P_/SCD, ...
    fail endpoints/shift: 243 endpoints are unconstrained: u_acquisition.g_stage[2].held[14]$_DFF_P_/SCD, ...
    note: 583 register inputs are timed in no mode, by exceptions or case analysis: spare_b0_00_flop0/RESET_B, ...

The endpoints are the scan inputs that follow a spare flop in a chain. In the functional
mode the spare flops are truly not clocked: their gate's enable is tied low and its test
enable, ``scan_mode``, is held low. In the shift mode ``scan_mode`` opens the gate, but the
timer still took its clock output as a constant 0. A session in OpenROAD on sp1's DEF showed
the same: with the shift constraints, or with the gate's test enable set to 1 by case
analysis, no path started at a spare flop, and ``report_disabled_edges`` gave
``spare_b0_00_gate/GCLK spare_b0_00_flop0/CLK constant CLK=0 GCLK=0``. With the gate's
enable set to 1 by case analysis, the spare flops were clocked in both modes. The fix
follows each mode's truth: the functional constraints hold the spare flops' outputs at their
reset value, and the shift constraints give the spare gates' enable the value of the open
latch. The layout times the spare flops as the shift mode clocks them, so that the tree
balances them and their links in the chains get hold repair.

Run sp2 is sp1 with the final names (``spare_<cluster>_<kind>_<index>``). Its routed timing
equals sp1's. The spare report failed its distance check there, with the bound of 170 um::

    FAIL spares_distance gate: 181.08 um at the site (3527.76, 304.29), 85 cells, bound 170 um
    FAIL spares_distance inv: 170.52 um at the site (3527.76, 311.85), 340 cells, bound 170 um
    FAIL spares_distance xor2: 174.60 um at the site (10.32, 311.85), 170 cells, bound 170 um
    FAIL spares_distance buf: 172.68 um at the site (3527.76, 315.63), 170 cells, bound 170 um

The farthest sites lay at the band's west and east ends, between the lower and middle rows,
whose clusters stop half a pitch from the ends, and the cells of a kind were laid in one
corner of each cluster, up to 21 um from its centre. Run sp3 gave the band's outer rows one
more cluster at each end (89 clusters) and laid each cluster in five rows with the gate in
the middle, a flop in each outer corner and the instances of each kind around the centre.
Its largest distance fell to 165.0 um, to a gate.

Run sp4 is sp3 with the constraints above. Its routed DEF equals sp3's. Sign-off with
``--only slack,clocks,constrained,sdc,exceptions,electrical,structure,crossings`` passed all
but one item::

    fail input_delay/func: scan_in[5], scan_in[6]: no [[timing.port]] gives input_ns
    (the SDC has [-2.718, -2.718] ns against the mean clock arrival at slow_1p08V_125C)

Chains 5 and 6 began on a spare flop, which the functional mode does not clock, so the bound
that the functional constraints put on ``scan_in`` matched no path, and the port was held to a
budget that only the shift mode gives. Run sp5 starts no chain on a spare flop, as none ended
on one already. Its early sign-off run passed (lock, sdc, constrained, exceptions), and its
routed layout met setup by +0.234 ns. Run sp6 is the same flow at the committed scripts
(2275a62, with the clock tree check's procedure shared with the layout), and its routed DEF
equals sp5's byte for byte (sha256 ``81d4a3bfdfe4...``). Run sp6 is the layout of release
2.2, and its views and spare map are the committed ones.

.. list-table:: The spare runs
   :header-rows: 1

   * - Run
     - Clusters
     - Setup (ns)
     - Hold (ns)
     - Global-route entries
     - Largest distance (um)
     - What it showed
   * - ref21
     - 0
     - +0.293
     - +0.061
     - 7
     - 
     - release 2.1's layout
   * - sp1, sp2
     - 85
     - +0.075
     - +0.083
     - 2
     - 181.1 (gate)
     - spare flops unclocked at sign-off; bound missed at the band's ends
   * - sp3, sp4
     - 89
     - +0.088
     - +0.081
     - 32
     - 165.0 (gate)
     - chains 5 and 6 began on a spare flop
   * - sp5, sp6
     - 89
     - +0.234
     - +0.082
     - 8
     - 164.7 (gate)
     - release 2.2's layout

Own checks on sp6
-----------------

``make -k checks checks-views`` on sp6's routed database, netlist, SPEF and views (the views
check again after 888a089, which counts the spare gates' warnings apart), and the floorplan
check on its placed and routed DEF, all passed::

    pass scan_chain_0 1745 flops on clk            (chains 1 to 6 alike)
    pass scan_chain_7 88 flops on reg_clk
    pass reset_outputs in_ready, out_valid known for 232 clk cycles, reg_ack for 87 reg_clk cycles with one read
    pass regfile_gating 40 gates for 10 entries x 4 groups, 3210 flops (83, 68, 44, 126 bits a group)
    pass floorplan_utilization 51.76% (1603828 of 3098373 um2)
    pass clock_tree_clk_registers 12215 sinks, insertion 2.293 to 2.486 ns (mean 2.403), spread 0.193 ns
    pass clock_tree_clk_memories 7 sinks, insertion 2.388 to 2.441 ns (mean 2.415), spread 0.053 ns
    pass acquisition_gating 12 runs at 6.667 ns, 10833 acquiring slots, 25916 other slots, ..., 0 violations
    pass spares_complete 89 clusters, 41 cells each
    pass spares_logic 2492 cells, 4806 inputs tied as the recipe gives, outputs unloaded
    pass spares_flops 356 flops on scan chains 0, 1, 3, 5, 6, with scan enable, the core reset _32329_/X, data tied low and their gate's clock
    pass spares_gates 89 gates, enable tied low, test enable from scan_mode, clock from clk through the tree
    pass spares_ties 712 ties, none holding more than 8 inputs (at most 8)
    pass spares_distance gate: 164.70 um at the site (3191.28, 595.35), 89 cells, bound 170 um
    pass spares_distance flop: 148.02 um at the site (891.12, 538.65), 356 cells, bound 170 um
    pass spares_map the committed spare map is this layout's
    pass views_constraints_shift plain numbers, read by the timer without a warning, but for the 89 on the spare gates' enable
    pass views_liberty_slow 320 port checks within 20 ps of flat timing, worst +5.0 ps at in_carrier[1] setup
    pass utilization: 55.2%                         (placed; 56.9% routed)
    pass scan: 8 chains hold all 12303 flops

The other kinds' largest distances lie between 152.0 um (NAND2) and 162.6 um (tie-high). The
loop-bound items equal release 2.1's. The abstract equals release 2.1's but for the antenna
gate areas of 40 inputs, which repair chose again (``clk`` 3.8688 to 0.9672 um2, as in release
2.0).

Whole sign-off of sp6
---------------------

Run s22 is ``signoff run signoff/snowcap_ctr.toml -D run=sp6 -j 10 --record`` at 888a089 in
the working tree, beside the locked limits, from 23:00 to 00:51 (6,620 s, most of it in the
kit's extra DRC rules, whose longest deck took about 100 minutes on one core). It wrote
``runs/signoff.csv``. Excerpts of its report::

    PASS  slack        42 of 42 items passed, 245 s
    PASS  constrained  19 of 19 items passed, 445 s
    PASS  clocks       16 of 16 items passed, 446 s
    PASS  power        4 of 4 items passed, 1065 s
    PASS  lvs          12 of 12 items passed, 1252 s
    PASS  ir           2 of 2 items passed, 1588 s
    PASS  drc          3 of 3 items passed, 6620 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS snowcap_ctr: 30 passed; not applicable: frozen, levels, faults, record

    setup/func/slow_1p08V_125C   0.2592 ns, u_reg_port.access_address[0]$_DFF_P_/Q to u_reg_port.core_read_data[19]$_DFF_P_/D
    hold/func/fast_1p32V_m40C    0.080234 ns, reg_wdata[18] to u_reg_port.held_wdata[18]$_DFF_P_/D
    setup/shift/slow_1p08V_125C  5.2751 ns, u_reg_port.held_wdata[5]$_DFF_P_/Q to u_reg_port.access_wdata[5]$_DFF_P_/D
    hold/shift/fast_1p32V_m40C   0.059681 ns, rst_n to u_core_reset_sync.meta$_DFF_P_/D
    power total                  73.53 mW on the run test=workload, mode func, corner typ_1p20V_25C
    clock_power_mw 12.16  sequential_power_mw 41.97  combinational_power_mw 18.18  macro_power_mw 1.22
    drop/VDD                     0.078667 % (at most 3), 0.944 mV
    drop/VSS                     0.075333 % (at most 3), 0.904 mV
    clocks slew/func/typ         102.15 ps (at most 150)
    clock_latency_ns 2.489  clock_skew_ns 0.202  port_skew_ns 0.120
    drc deck                     ran 862 KLayout rules; drc_violations 0, router_violations 0
    lvs top/snowcap_ctr          compared 183663 instances, 65452 nets and 168 ports
    mutants                      93.3% and 90.0% by the design's own bench alone

The clock tree reaches 12,310 clock pins in the shift mode and 11,954 in the functional one,
where the spare gates are closed. The port skew of 0.120 ns is that of the shift mode, from a
spare flop at the early end (``spare_b2_08_flop_1``, 0.120 ns before the mean) against a limit
of 1.2 ns; in the functional mode it is 0.044 ns on ``clk``.

.. list-table:: The tree and timing against release 2.1 (w1 and s21, w3's layout, against sp6 and s22)
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Tree power: sign-off's clock figure; tree cells in the class table
     - 11.49 mW; 10.78 mW
     - 12.16 mW; 11.46 mW
   * - Tree buffers and inverters
     - 4,183
     - 4,339
   * - Clock gates in the class table
     - 127, 0.70 mW
     - 216, 0.89 mW
   * - Latency, skew, port skew, slew
     - 2.522, 0.179, 0.090 ns, 105 ps
     - 2.489, 0.202, 0.120 ns, 102 ps
   * - Own check: registers, memories (slow corner, no derates)
     - 2.328 to 2.488, 2.339 to 2.434 ns
     - 2.293 to 2.486, 2.388 to 2.441 ns
   * - Setup, func: slow, typical, fast
     - +0.325, +1.488, +2.041 ns
     - +0.259, +1.403, +1.986 ns
   * - Setup, shift: slow, typical, fast
     - +5.389, +5.920, +6.198 ns
     - +5.275, +5.847, +6.169 ns
   * - Hold, func: slow, typical, fast
     - +0.276, +0.161, +0.076 ns
     - +0.273, +0.155, +0.080 ns
   * - Hold, shift: slow, typical, fast
     - +0.183, +0.112, +0.070 ns
     - +0.262, +0.137, +0.060 ns
   * - Power at the workload
     - 72.54 mW
     - 73.53 mW
   * - IR drop, VDD and VSS
     - 0.096%, 0.080%
     - 0.079%, 0.075%

The spares cost 0.99 mW at the workload: 0.26 mW in the spare cells themselves, 0.20 mW of it
at the 89 gates' clock pins, and 0.68 mW more in the clock tree, which reaches 445 more sinks,
some in the free ends of the strips where no clock ran before. The flow's power estimate of
sp6 (``make flow-power POWER_STAGE=final``) sorted s22's per-instance table by class.

Spare report on faulty copies
-----------------------------

``make checks-spares-fault FLOW_RUN=sp6`` (run sf1) ran the report on sp6's routed database,
where it passed, and on two scratch copies, where it failed as it must::

    FAIL spares_complete 1 problem: spare_b1_03_xor2_1 is missing
    pass spares_fault_missing_cell the report fails with FAIL spares_complete on spare_b1_03_xor2_1
    FAIL spares_logic 1 problem: spare_b1_03_nand2_2/B is untied
    pass spares_fault_untied_input the report fails with FAIL spares_logic on spare_b1_03_nand2_2/B

Its distance check was seen to fail on the real layout of sp2, above.

Release 2.1 rebuilt
-------------------

Run rb4 is ``make release-2-1 SIGNOFF_JOBS=4`` at 9235abc, beside the spare runs (62 minutes):
release 2.1's commit 35a1fcb in a worktree under ``build/``, its ``make signoff
SIGNOFF_FLAGS=--release`` there, and the comparison with release 2.1's layout::

    SIGNOFF PASS snowcap_ctr: 30 passed; not applicable: lock, frozen, levels, faults
    views: 0
    signoff: 0
    checks: 0
    floorplan: 0
    bench_1_0: 0
    make signoff at 35a1fcb: exit 0
    build/flow/main/final.def: OK

The GDS digest without dates equalled release 2.1's too. The lock is not compared in the
worktree, which has no locked limits beside it. ``make release-2-1`` shares its recipe with
``make releases-1`` and ``make release-2`` in one make function.

Release run rel9
----------------

Run rel9 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` on a clean clone of
3bbe6e2 beside the locked limits, from 00:52 to 01:27 (2,098 s). Its flow rebuilt sp6's routed
DEF byte for byte (sha256 ``81d4a3bfdfe4...``), with the same GDS digest (``d4b1b9a3c80f...``).
A release run of this size leaves the kit's extra DRC rules out, which s22 had run with no
marker. The lock and the record were compared::

    PASS  slack        42 of 42 items passed, 388 s
    PASS  power        4 of 4 items passed, 935 s
    PASS  mutants      2 of 2 items passed, 1098 s
    PASS  lvs          12 of 12 items passed, 1223 s
    PASS  ir           2 of 2 items passed, 1294 s
    PASS  drc          3 of 3 items passed, 1419 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=73.531 period_ns=6.667 setup_slack_ns=0.2592 hold_slack_ns=0.059681
    SIGNOFF PASS snowcap_ctr: 31 passed; not applicable: frozen, levels, faults
    views: 0
    signoff: 0
    checks: 0
    floorplan: 0
    bench_1_0: 0
    make signoff: exit 0

Every own check passed (59 lines: all eight chains with the spare flops, reset outputs,
register-file gating in four groups, utilization, clock trees, loop bound, acquisition gating,
the spare report with its distances and map, and the views), the floorplan check passed on the
routed layout (56.9%, 8 chains holding 12,303 flops), and release 1.0's twelve bench runs
passed on this RTL. Release 2.2 is commit 3bbe6e2, signed off.

Not run or not checked
----------------------

The spare cells have no function until a change connects them, so no simulation exercises
them beyond the scan shift check, which shifts through the 356 spare flops, and the reset
check of the netlist. No metal-only change was tried on this base. ``make releases-1`` and
``make release-2`` were not run again after their recipes moved into the make function that
``make release-2-1`` uses; their commands, printed by ``make -n``, equal the old ones.
