Release 2.1: power recovery at 150 MHz
=======================================

Release 2.0 drew 98.42 mW at the workload, and release 2.1 must draw at most 88.9 mW, release
1.1's figure at 133 MHz, with every other target of release 2.0 unchanged. Sign-off's power is the typical corner over the workload's
window (48,253 to 98,256 ns). The flow's estimate (``make flow-power``) is described in
`power <power.rst>`_.

Release 2.0 measured
--------------------

Run r20 is ``make flow views FLOW_RUN=r20`` at 0ab3326, whose RTL and scripts are release
2.0's. Its routed DEF and GDS digest equal those of runs t4 and rel7 (f3717ba32b4b...,
3961ebad313e...), so r20 is release 2.0's layout. ``signoff run ... -D run=r20 --only power``
(r20power) gave 98.417 mW. Its per-instance table, sorted into the estimate's classes and units
with ``scripts/power_table.py``, is the starting point.

.. list-table:: Release 2.0 at sign-off, by class (r20power)
   :header-rows: 1

   * - Class
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - flip-flops behind a gate
     - 8,708
     - 27.52
     - 2.34
     - 29.87
   * - flip-flops clocked from the port
     - 3,225
     - 24.31
     - 2.89
     - 27.20
   * - clock tree
     - 4,520
     - 5.25
     - 11.41
     - 16.66
   * - clock gates
     - 74
     - 0.41
     - 0.05
     - 0.46
   * - logic
     - 45,062
     - 6.79
     - 16.18
     - 22.98
   * - memories
     - 7
     - 1.22
     - 0.00
     - 1.22

Of the 3,225 flip-flops clocked in every cycle, 1,033 changed in fewer than one cycle in ten:
the register port's access registers, the memory wrappers' read registers and the symbol
queue's entries, as the plan expected, and some tens in each datapath unit. A flip-flop
clocked in every cycle with still data draws about 5 uW at sign-off. The table by unit also
showed the slot stages of the timing loop, carrier loop and derotator loading in every cycle
although one cycle in two carries a used value, and the converter converting in every cycle.
The estimate reads the flip-flops' internal power at about 0.6 times sign-off's, so its gains
on flip-flops show larger at sign-off (`power <power.rst>`_).

Changes and their gains
-----------------------

Each step is a layout of the main line at the commit named, ``make flow FLOW_RUN=RUN`` and
``signoff run ... -D run=RUN --only power`` (with ``slack,clocks`` for tree1, a1 and w1). The
estimate is the routed one.

.. list-table:: Power at each step
   :header-rows: 1

   * - Run
     - Change
     - Commit
     - Sign-off (mW)
     - Clock trees at sign-off (mW)
     - Estimate (mW)
   * - r20
     - release 2.0
     - 0ab3326
     - 98.42
     - 17.12
     - 80.89
   * - tree1
     - the tree's leaves at the clock pins' limit
     - d5cda12
     - 96.56
     - 15.33
     - 79.08
   * - g1
     - gated load registers, the converter's input held
     - f0f1f8c
     - 89.53
     - 14.12
     - 73.35
   * - a1
     - the acquisition gated by the acquiring slot
     - c1cda6d
     - 79.66
     - 12.30
     - 65.22
   * - w1
     - the slot stages and the converter gated
     - 28a1910
     - 72.54
     - 11.49
     - 59.42

tree1: the tree's slew aim
^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.0's closure aimed the leaves at 100 ps of slew for less insertion delay, which raised
the trees' power from 13.47 to 15.82 mW at 133 MHz. Probes of the clock stage alone on r20's
placement gave the tree 14.4 mW at an aim of 0.10 ns, 13.8 at 0.13, 13.4 at 0.15 and 12.9 with
no aim beyond the clock pins' limit (typical corner, default activity), with 4,520 and 4,165
buffers and inverters at the two ends. The aim was removed. At sign-off on tree1:

.. list-table:: The tree before and after (sign-off)
   :header-rows: 1

   * - Figure
     - r20 (rel7)
     - tree1
     - w1
   * - Clock trees' power (mW)
     - 17.12
     - 15.33
     - 11.49
   * - Buffers and inverters
     - 4,520
     - 4,165
     - 4,183
   * - Latency, skew, port skew (ns)
     - 2.223, 0.169, 0.074
     - 2.649, 0.191, 0.082
     - 2.522, 0.179, 0.090
   * - Clock slew at the typical corner (ps, limit 150)
     - 67
     - 107
     - 105
   * - Setup, hold (ns)
     - +0.280, +0.087
     - +0.073, +0.088
     - +0.325, +0.070

Setup fell to +0.073 ns on tree1 (``u_acquisition.prepared[204]`` to ``acq_sum_d[0]``), since
the 5% derates act on 0.4 ns more insertion delay. That path is gone once the acquisition's
stages are gated (w1). No gate is cloned: each register-file group of each entry keeps its one
gate.

g1: gated load registers and the converter's held input
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The register port's access registers (six gates, two of them on ``reg_clk``), each memory
wrapper's read register (by the read issued in the cycle before) and the symbol queue's staged
word, buffer words and output register are clocked only when they load. The converter is given
the raw interpolant only in the free cycle of an acquiring slot, and the held derotated value
otherwise. Always-clocked quiet flip-flops fell from 1,033 to 379. Estimate: the register port
0.87 to 0.40 mW, the memory wrappers 1.99 to 1.02 mW, the symbol queue 2.65 to 1.94 mW, the
converter 7.95 to 5.54 mW. Sign-off: 96.56 to 89.53 mW.

a1: the acquisition gated by the acquiring slot
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The acquisition's seven fields form a fourth register-file group, written only in an acquiring
slot's write-back and by a host seed post, and its six stages, prepared and output registers
(1,130 flip-flops) are clocked only in acquiring slots, 1,122 of the workload's 4,000 slots.
Estimate: the acquisition 5.95 to 1.99 mW. Sign-off: 89.53 to 79.66 mW, and setup +0.167 ns.

Read registers trimmed to the fields used
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Not taken. Synthesis already builds only the read bits that a port's clients use across the
register file's kept hierarchy (103, 221 and 321 on ports 0 to 2, for release 2.0's RTL too).
A read type per port gave the same 645 read flip-flops and 130 more cells.

w1: slot stages and the converter
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The timing loop's and carrier loop's slot registers that loaded in every cycle are clocked
only in the cycle that loads a used value, the derotator's sine, cosine and interpolant load
only for the on-time interpolant, so its multiply switches once a slot, and the converter
carries a valid bit beside its nine stages, whose gates open only for a conversion that is
used. Flip-flops clocked in every cycle fell from 2,152 to 839. Estimate: the timing loop 6.31
to 5.42 mW, the carrier loop 4.23 to 3.69, the derotator 4.18 to 2.76, the converter 5.44 to
5.10. Sign-off: 79.66 to 72.54 mW, setup +0.325 ns, hold +0.070 ns.

.. list-table:: Release 2.0 and w1 at sign-off, by class
   :header-rows: 1

   * - Class
     - r20 (mW)
     - w1 (mW)
   * - flip-flops behind a gate
     - 29.87
     - 34.06
   * - flip-flops clocked from the port
     - 27.20
     - 7.90
   * - clock tree
     - 16.66
     - 10.78
   * - clock gates
     - 0.46
     - 0.70
   * - logic
     - 22.98
     - 17.84
   * - memories
     - 1.22
     - 1.22
   * - total
     - 98.42
     - 72.54

.. list-table:: Release 2.0 and w1 at sign-off, by unit (logic counted to what it feeds)
   :header-rows: 1

   * - Unit
     - r20 (mW)
     - w1 (mW)
   * - register file
     - 16.91
     - 14.54
   * - Farrow interpolator
     - 9.11
     - 9.16
   * - converter
     - 9.05
     - 5.89
   * - acquisition
     - 8.58
     - 2.66
   * - timing loop
     - 8.56
     - 7.08
   * - input stage
     - 6.53
     - 5.73
   * - carrier loop
     - 5.86
     - 4.97
   * - derotator
     - 4.99
     - 3.10
   * - burst control
     - 4.70
     - 4.90
   * - symbol queue with its memories
     - 3.29
     - 2.23
   * - memory wrappers, preamble, descriptor and result
     - 2.60
     - 0.68
   * - register port
     - 1.36
     - 0.60
   * - top level and reset synchronizers
     - 0.21
     - 0.20
   * - clock tree, ties and fill
     - 16.68
     - 10.80

Views and the final layout
--------------------------

The views check failed on a1 and w1: the slow timing model's hold arc for ``in_carrier[0]``
read -1.783 ns where flat timing in OpenSTA read -1.756 ns (27 ps, the check's bound is 20 ps;
39 ps on a1), and 18 ps at the fast corner. Run w2, w1's RTL with the leaves aimed at 0.15 ns,
failed the same way (39 ps), so the tree was not the cause. The layout tool's own flat timing
gave -1.783 ns, equal to its model: it times an ``sg13g2_a221oi_1`` on that path, two of whose
inputs carry ``in_carrier[0]``, as switching together. Its falling edge then reads 0.107 ns
with the early derate, where OpenSTA reads 0.149 ns from the cell's tables. The layout tool's
delay report of that arc is kept in ``tools/logs/views_timing.txt``.

Sign-off's timer and the chip's read each input by the tables alone, so the timing models are
now written with the inputs of a gate timed one by one (``flow/views_timing.tcl`` and its hook).
The layout tool's flat timing then reads -1.755 ns. The layout itself is unchanged.

Run w3 is ``make flow views FLOW_RUN=w3`` at 16083a7, with that change. Its routed DEF equals
w1's byte for byte, so w1's sign-off figures are w3's. Its views check passes within 4.1 ps of
flat timing at the slow corner and 2.5 ps at the fast one, and every other own check passes:

.. code-block:: text

    pass regfile_gating 40 gates for 10 entries x 4 groups, 3210 flops (83, 68, 44, 126 bits a group)
    pass floorplan_utilization 51.76% (1603828 of 3098373 um2)
    pass clock_tree_clk_registers 11859 sinks, insertion 2.328 to 2.488 ns (mean 2.415), spread 0.160 ns
    pass loop_bound_acquisition acquisition group written at 21, port 2's write-back at 21
    pass acquisition_gating 12 runs at 6.667 ns, 10833 acquiring slots, 25916 other slots, 64995 stage clock edges, 0 violations
    pass views_liberty_slow 320 port checks within 20 ps of flat timing, worst +4.1 ps at out_data[7] clock-to-output (setup)
    floorplan check: all passed

The abstract of w3 equals release 2.0's in every line but the ``ANTENNAGATEAREA`` of 22 inputs.

Whole sign-off of w3
--------------------

Run s21 is ``signoff run signoff/snowcap_ctr.toml -D run=w3 -j 8 --record`` at 561de8b in the
working tree, beside the locked limits, from 17:45 to 19:36 (6,619 s, most of it in DRC, whose
longest deck took over 100 minutes on one core). It wrote ``runs/signoff.csv``. Excerpts of its
report:

.. code-block:: text

    PASS  slack        42 of 42 items passed, 310 s
    PASS  clocks       16 of 16 items passed, 551 s
    PASS  power        4 of 4 items passed, 1616 s
    PASS  lvs          12 of 12 items passed, 2048 s
    PASS  ir           2 of 2 items passed, 2078 s
    PASS  mutants      2 of 2 items passed, 2144 s
    PASS  drc          3 of 3 items passed, 6611 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS snowcap_ctr: 30 passed; not applicable: frozen, levels, faults, record

    setup/func/slow_1p08V_125C   0.32505 ns, u_regfile.g_read[2].held[151]/Q to u_reg_port.core_read_data[0]/D
    hold/func/fast_1p32V_m40C    0.076407 ns, reg_wdata[5] to u_reg_port.held_wdata[5]/D
    hold/shift/fast_1p32V_m40C   0.069965 ns, rst_n to u_core_reset_sync.meta/D
    power total                  72.54 mW on the run test=workload, mode func, corner typ_1p20V_25C
    clock_power_mw 11.49  sequential_power_mw 41.97  combinational_power_mw 17.86  macro_power_mw 1.22
    drop/VDD                     0.096167 % (at most 3), 1.15 mV
    drop/VSS                     0.07975 % (at most 3), 0.957 mV
    clocks slew/func/typ         105.39 ps (at most 150)
    clock_latency_ns 2.522  clock_skew_ns 0.179  port_skew_ns 0.090
    drc deck                     ran 862 KLayout rules; drc_violations 0, router_violations 0
    lvs top/snowcap_ctr          compared 183081 instances, 61242 nets and 168 ports
    mutants                      93.3% and 90.0% by the design's own bench alone

Its figures equal w1's in power, slack and clocks, as the layouts are the same. At a release
the mutants count the held bench alone: 28 of 30 and 18 of 20, with survivors 16 (the queue
memory's block input), 90 (``capture_pending`` never reset) and 107 (the first slot's snapshot
select), all known from release 2.0.

Release run rel8
----------------

Run rel8 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` on a clean clone of 35a1fcb
beside the locked limits, from 19:38 to 20:15 (2,230 s). Its flow rebuilt w3's routed DEF byte
for byte (sha256 ``6b94eed39122...``), with the same GDS digest (``5863680a9efb...``). A
release run of this size leaves the kit's extra DRC rules out, which s21 had run with no
marker. The lock and the record were compared::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 362 s
    PASS  power        4 of 4 items passed, 855 s
    PASS  mutants      2 of 2 items passed, 1220 s
    PASS  lvs          12 of 12 items passed, 1329 s
    PASS  ir           2 of 2 items passed, 1349 s
    PASS  drc          3 of 3 items passed, 1583 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=72.537 period_ns=6.667 setup_slack_ns=0.32505 hold_slack_ns=0.069965
    SIGNOFF PASS snowcap_ctr: 31 passed; not applicable: frozen, levels, faults
    views: 0
    signoff: 0
    checks: 0
    floorplan: 0
    bench_1_0: 0
    make signoff: exit 0 after 2230 s

Every own check passed (40 lines: all eight chains, reset outputs, register-file gating in four
groups, utilization, clock trees, loop bound, acquisition gating, views), the floorplan check
passed, and release 1.0's twelve bench runs passed on this RTL. Release 2.1 is commit 35a1fcb,
signed off.

Release 2.0 rebuilt
-------------------

Run rb3 is ``make release-2 SIGNOFF_JOBS=4`` (at ff33882, beside other runs, 61 minutes): release
2.0's commit 26170c9 in a worktree under ``build/``, its ``make signoff SIGNOFF_FLAGS=--release``
there, and the comparison with release 2.0's layout::

    SIGNOFF PASS snowcap_ctr: 30 passed; not applicable: lock, frozen, levels, faults
    views: 0
    signoff: 0
    checks: 0
    floorplan: 0
    bench_1_0: 0
    make signoff at 26170c9: exit 0
    build/flow/main/final.def: OK

The GDS digest without dates equalled release 2.0's too. The lock is not compared in the
worktree, which has no locked limits beside it.

Function at each change
-----------------------

Every change passed the bench's twelve runs at 6.667 ns (75.0 Msym/s, 2,335 data symbols
bit-exact) with the loop-bound assertion, and the race runs kept release 2.0's counts:
``desc_race`` 3 of 8, ``result_poll`` 4 of 6, ``grant_block`` 4 of 20, and ``desc_idle``'s worst
acknowledge at 7.5 ``reg_clk`` cycles against the bound of 12. Release 1.0's twelve runs passed
after the acquisition change and on the frozen RTL (run b21, ``make bench-1-0``). Run f21 is ``signoff run ... --only lock,design,bench,coverage,mutants``
on the frozen RTL (28a1910): coverage 99.6% of lines and 99.0% of branches, mutants 96.7% and
90% in control, with release 2.0's four survivors and no new one. It includes the extra bench
``tests/entry_window_tb.sv``, which catches the one new survivor that the acquisition change
left to the held bench (``slot_wr2_en`` stuck at 1 in ``rf_in_flight``: a seed post inside an
update is no longer overwritten by the slot's write-back, so the held runs no longer see it).
An extra bench does not count at a release: with the held bench alone, run s21 gave 93.3% and
90%.

The acquisition check (``make checks-acquisition``) failed on release 2.0's RTL (run ag1,
`acquisition_gating <acquisition_gating.rst>`_) and passes on the frozen RTL: 10,833 acquiring
slots, 25,916 others and no stage clocked outside an acquiring slot.

Not run or not checked
----------------------

Run eq21 tried to prove release 2.0's synthesized netlist (r20) equal to the frozen RTL with the
equivalence checker, registers free. It reported a first difference at the descriptor memory's
``A_ADDR[7]`` and named the input unit's capture registers, now gated, among its suspects. The
checker compares a memory's pins in every cycle, enabled or not, and a gated register holds a
value that release 2.0 replaced in cycles that did not use it. No trace was read and the proof
was not pursued further, so the outputs' equality with release 2.0 rests on the bench's runs.


The estimate's per-unit figures move by up to 0.3 mW between layouts in units that no change
touched, and the Farrow interpolator's logic read 1.3 mW less from the slot change on, with its
toggles within 2%, so the difference lies in its nets' capacitance and is not counted as a gain.
Glitch power is not counted by either sign-off or the estimate. Burst control's quiet registers
(about 45 flip-flops, about 0.1 mW) and the input unit's slot-token registers were left as they
are.
