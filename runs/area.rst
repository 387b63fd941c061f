Standard-cell area by unit and by class
=======================================

``scripts/area_report.py`` reports the standard-cell area of a layout by unit and by class
from its DEF, with the flow's own views: it sources ``flow/settings.tcl`` and
``flow/views.tcl`` in ``tclsh`` for the cell and memory LEFs, the slow Liberty files and the
decap and fill masters. ``make area-report`` runs it on the main flow's routed layout
(``build/flow/$(FLOW_RUN)/final.def``), or on any layout that ``AREA_DEF`` names, and writes
the tables to ``AREA_OUT`` (``area.txt`` beside the DEF unless named); it builds nothing.
``make flow`` now writes ``build/flow/$(FLOW_RUN)/area.txt`` after the GDS, and
``make area-report-test``, part of ``make ci``, shows it refusing bad input. Each run below
is in the worktree of branch ``rel23`` unless it says otherwise.

Classes and units
-----------------

Each instance is in exactly one class. Instances named ``spare_*`` are spares whatever their
master. Otherwise a master's class comes from its Liberty cell and LEF: flip-flops have an
``ff`` (or ``latch``) group, clock gates ``clock_gating_integrated_cell``, buffers and
inverters one input and one output whose function is the input or its inverse (the delay
cells that hold repair lays are buffers), and every other cell with an output function is
combinational, the tie cells among them. A buffer or inverter is a clock-tree cell when the
tree builder added it: named ``clkbuf_*`` (or ``clkinv_*``, ``clkload*``), ``SOURCE
TIMING``, and every one of its pins on a net of ``USE CLOCK``; a cell named so that fails any
of these can't be classed. Decoupling and fill are the flow's ``decap_cells`` and
``fill_cells``; the kit has no tap cells, which would be fill. The brief's classes have no
place for antenna diodes (LEF class ``CORE ANTENNACELL``), so they are a class of their own:
two ``sg13g2_antennanp``, 10.9 um2, which sign-off counts in the cell area too.

The standard-cell area is summed apart from the classes, over every instance of a ``CORE``
master but decap and fill; the classes other than decoupling and fill must add up to it, the
units to each class, and every instance must be classed. The script ends with exit 1 and a
line ``FAIL area_report ...`` on any instance that it can't class, a master that no LEF or
Liberty file of the views has, a DEF without its ``END`` lines or whose ``COMPONENTS`` and
``NETS`` counts differ from what it holds, and sums that disagree. Areas are the LEF's
placement areas; the kit's Liberty area differs for two masters in use, ``sg13g2_a22oi_1``
(10.8864 um2 in the LEF, 10.8486 in Liberty) and ``sg13g2_sdfrbpq_2`` (65.3184 against
72.5760), which the report notes.

A unit is the first hierarchical component of the instance name (``u_regfile.x`` is
``u_regfile``); an instance without one is the top level's (``top``). Synthesis writes a flat
netlist in which the registers keep their RTL paths but every combinational gate outside the
register file, the one kept module, is named by number alone (``_31666_``), so the top
level's row holds the unnamed combinational logic of every unit but the register file, and
the units' rows hold their registers, clock gates and the register file's logic. Clock-tree
cells and repair's buffers are named by the tools after nothing of a unit (``clkbuf_leaf_*``,
``rebuffer*``, ``hold*``, ``fanout*``, ``load_slew*``, ``input*``, ``output*``) and are
assigned to the top level, as are the spares, which are named by their cluster. The tie cells
that repair lays are named after the pin that they tie and so fall into that pin's unit (the
memory wrappers', the symbol queue's and the converter's combinational area is such ties
alone). A third table splits
the standard cells by who named them.

Run r23p: release 2.3's layouts
-------------------------------

Run r23p is ``make throttle THREADS=4`` in a detached worktree of 3a3b31a at
``/var/cache/snowcap/r23pre`` with an empty ``build`` folder: the main flow, then the change.
It took 3 minutes 34 seconds (16:36:34 to 16:40:08 UTC on 2026-12-22). Its routed DEF of
release 2.2 has rel9's sha256 (``81d4a3bfdfe4...``) and its GDS rel9's digest
(``d4b1b9a3c80f...``), which the change's start stage checks as well, and the change's DEF
has t1's sha256, now in full. The flow's own timing was release 2.2's (setup +0.234 ns,
hold +0.082 ns, 8 congestion entries, 0 router violations); the change's metal check found
no rule, antenna or wiring fault on its 31 nets. Both layouts' digests are now
``runs/release_2_3.sha256`` and ``runs/release_2_3.gds_digest``, which ``make release-2-3``
compares, each with release 2.2's line first::

    81d4a3bfdfe4bd271f41b1118bf81d66a275b6e55453751fdf4fb9569e3f4a38  build/flow/main/final.def
    da6342deefde63b4e2003f9a45fa216dac1cf6f773cac589a7b6493d41725338  build/throttle/main/final.def
    d4b1b9a3c80f5f93ce9ebc11c273cd98ccc25f0fc9bc89bf0a0ce645b994ac37  build/flow/main/final.gds
    e87b262c861f5ba08249fcdca09efb295571b499db139ccfb678771af7eb7cb6  build/throttle/main/final.gds

``make area-report`` on r23p's ``build/throttle/main/final.def`` (release 2.3) and on its
``build/flow/main/final.def`` (release 2.2) gave the same tables line for line; only the
header differs, in the DEF's path and digest and in its net count (62,970 against 62,958:
the change's 12 new nets). A metal-only change moves, adds and removes no cell, and the 15
spares that it uses (290.3 um2, ``views/snowcap_ctr_spares_used.csv``) stay in the spares
class. The standard-cell area, 1,264,493.5 um2, is sign-off's ``cell_area_um2`` of both
releases in ``runs/signoff.csv`` (1.26449e+06), and the decoupling, 0.3608 mm2, is the
0.360 mm2 that the run table gives since run dcap. Release 2.3's layout, by class:

=====================  ======  ===========  ==========  ======
Class                   Cells   Area (um2)  Area (mm2)   Share
=====================  ======  ===========  ==========  ======
flip-flops             11,947    758,972.6      0.7590   60.0%
combinational          30,898    309,110.3      0.3091   24.4%
buffers and inverters  14,063     98,601.8      0.0986    7.8%
clock tree              4,339     39,138.4      0.0391    3.1%
clock gates               127      3,917.3      0.0039    0.3%
spares                  3,649     54,742.3      0.0547    4.3%
antenna diodes              2         10.9      0.0000    0.0%
standard cells         65,025  1,264,493.5      1.2645  100.0%
decoupling             30,210    360,829.7      0.3608
fill                   88,421    853,078.3      0.8531
macros                      7    497,887.8      0.4979
=====================  ======  ===========  ==========  ======

Of the buffers and inverters, repair added 10,857 cells (80,205.6 um2) and synthesis the
rest; 421 of them are delay cells (6,702.4 um2). The tie cells among the combinational cells
are 1,109 (8,048.7 um2). No buffer or inverter that the tree builder did not add is on a
clock net. The clock tree's 4,339 cells and the 127 clock gates, 216 with the 89 spare gates,
are release 2.2's counts in ``RELEASES.md``, and the 11,947 flip-flops with the 356
spare flops are the 12,303 on the scan chains. By unit, in um2:

=================  =======  =======  =======  ========  =========  ======  =======  ===========  ===========
Unit                 Flops    Comb.  Buf/inv  Clk tree  Clk gates  Spares  Antenna  Total (um2)  Total (mm2)
=================  =======  =======  =======  ========  =========  ======  =======  ===========  ===========
top                  1,270  243,665   95,820    39,138          0  54,742       11      434,647       0.4346
u_regfile          244,812   57,411    2,781         0      1,326       0        0      306,331       0.3063
u_input            147,522        0        0         0        401       0        0      147,923       0.1479
u_acquisition       74,632        0        0         0        247       0        0       74,878       0.0749
u_timing_loop       65,634        0        0         0        339       0        0       65,973       0.0660
u_burst_control     52,835        0        0         0        308       0        0       53,144       0.0531
u_carrier_loop      50,943        0        0         0        308       0        0       51,251       0.0513
u_converter         27,771        7        0         0        278       0        0       28,056       0.0281
u_farrow            25,764        0        0         0         31       0        0       25,795       0.0258
u_symbol_queue      19,686    1,597        0         0        247       0        0       21,530       0.0215
u_reg_port          16,061        0        0         0        154       0        0       16,215       0.0162
u_derotator         14,069        0        0         0        123       0        0       14,192       0.0142
u_descriptor_mem     4,128    1,495        0         0         31       0        0        5,654       0.0057
u_result_mem         4,128    1,495        0         0         31       0        0        5,654       0.0057
u_preamble_mem0      3,112    1,147        0         0         31       0        0        4,289       0.0043
u_preamble_mem1      3,112    1,147        0         0         31       0        0        4,289       0.0043
u_preamble_mem2      3,112    1,147        0         0         31       0        0        4,289       0.0043
u_core_reset_sync      192        0        0         0          0       0        0          192       0.0002
u_reg_reset_sync       191        0        0         0          0       0        0          191       0.0002
total              758,973  309,110   98,602    39,138      3,917  54,742       11    1,264,493       1.2645
total (mm2)         0.7590   0.3091   0.0986    0.0391     0.0039  0.0547   0.0000                    1.2645
=================  =======  =======  =======  ========  =========  ======  =======  ===========  ===========

By who named the cells, top level and units apart:

===============================  =========  =========  ==========  ===========
Origin of the standard cells     Top cells  Top (um2)  Unit cells  Units (um2)
===============================  =========  =========  ==========  ===========
synthesis, named after the RTL          20      1,270      12,054      761,620
synthesis, unnamed (_N_)            26,709    255,923       5,958       60,193
repair (SOURCE TIMING), antenna     11,189     83,573       1,107        8,034
tree builder                         4,339     39,138           0            0
spare cells                          3,649     54,742           0            0
===============================  =========  =========  ==========  ===========

The top level's 434,647 um2 are 255,923 of unnamed synthesis gates, 83,573 of repair's
cells and antenna diodes, 39,138 of the clock tree, 54,742 of spares and 1,270 of the 20
registers of the top module itself (``port2_busy``, ``read_select``,
``rf_granted_carrier``).

Against the plan
----------------

The plan gave release 2.2's layout 1.264 mm2 of cells with the spares spread over the
classes. For that comparison, the spares' 54,742 um2 go to the class of their function here:
flip-flops 22,607 um2, clock gates 2,745, combinational 21,962 and buffers and inverters
7,428.

.. list-table:: Release 2.2's and 2.3's layout against the plan (run r23p)
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - Standard cells
     - 1.264 mm2
     - 1.2645 mm2
   * - Flip-flops, spares included
     - 0.78 mm2 (62%)
     - 0.7816 mm2 (61.8%); 0.7590 (60.0%) without the spare flops
   * - Combinational, spares included
     - 0.33 mm2
     - 0.3311 mm2; 0.3091 without the spares
   * - Buffers and inverters with the clock tree, spares included
     - 0.145 mm2
     - 0.1452 mm2: 0.0986 of synthesis and repair, 0.0391 of clock tree, 0.0074 of spares
   * - Clock tree
     - 0.04 mm2
     - 0.0391 mm2 (4,339 cells)
   * - Clock gates, spares included
     - 0.007 mm2
     - 0.0067 mm2; 0.0039 without the 89 spare gates
   * - Spares
     - 0.055 mm2
     - 0.0547 mm2 (3,649 cells)
   * - Register file (``u_regfile``)
     - 0.31 mm2
     - 0.3063 mm2
   * - Input unit (``u_input``)
     - 0.15 mm2
     - 0.1479 mm2, registers and clock gates alone
   * - Top-level logic
     - 0.26 mm2
     - 0.3408 mm2 (the top row without clock tree, spares and antenna diodes); 0.2559 of it
       unnamed synthesis gates, 0.0836 repair's cells, 0.0013 the top module's registers

Every class is within 0.003 mm2 of the plan and so are the register file and the input unit.
The top-level logic is the one figure that differs: 0.341 mm2 against 0.26, where the plan's
figure matches the unnamed synthesis gates alone (0.256 mm2), without the repair buffers
that this report also puts at the top level. Since the flat netlist leaves the combinational
gates of every unit but the register file at the top level, the units other than the register
file are smaller here than their logic is; the input unit's 0.148 mm2 are its registers
(0.1475) and clock gates alone.

Seen to fail
------------

``make area-report`` failed, exit 2 from make and 1 from the script, with no table written,
on two copies of r23p's release 2.2 DEF in ``build/``, one cut after 40,000,000 bytes and one
with the first ``sg13g2_nand2_1`` renamed ``sg13g2_nand2_9``::

    FAIL area_report build/bad_cut.def: cut off inside NETS (no END NETS)
    FAIL area_report build/bad_master.def: 1 instances can't be classed:
      _29792_: master sg13g2_nand2_9 is in no LEF of the views

``make area-report-test`` writes small DEFs of the kit's cells: one with every class must pass
with its areas, and one with an unknown master, one cut short, one with a tree-named buffer
off the clock nets and one whose ``COMPONENTS`` count is wrong must be refused; it passed::

    pass area_report_test: classes of a small layout, an unknown master, a DEF cut short, a tree cell off the clock nets and a wrong count refused

Release 3.0's layouts
---------------------

Release 3.0 places release 2.3's folded netlist in the smaller outline of the specification's
section Area and outline: 214 rows at 4:1, a core of 3,235.68 by 808.92 um and a die of
3,255.84 by 831.60 um (2.708 mm2). Each run below is ``make flow FLOW_RUN=NAME`` on main, with
four threads, and its timing is the flow's own after the timing ECO stage. Runs ar1 to ar3
carry release 2.2's spare recipe on the new grid; run b1 carries two gates a cluster, as
released.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Region density
     - Setup (ns)
     - Hold (ns)
     - Route entries
     - Router DRC
     - Standard cells (mm2)
   * - ar1
     - e836f01
     - 55%, x = 1,084.8 to 2,170.6 um
     - +0.350
     - +0.080
     - 64 (68 edges)
     - 0
     - 1.2632
   * - ar2
     - e836f01 with 50%
     - 50%, x = 1,030.1 to 2,224.8 um
     - +0.433 (global route)
     - +0.055 (global route)
     - 187 (211 edges)
     - not routed
     -
   * - ar3
     - e836f01 with 60%
     - 60%, x = 1,129.9 to 2,125.4 um
     - +0.235 (global route)
     - +0.054 (global route)
     - 212 (251 edges)
     - not routed
     -
   * - b1
     - 3051af4
     - 55%, x = 1,084.8 to 2,170.6 um
     - +0.191
     - +0.081
     - 93 (119 edges)
     - 0
     - 1.2619

Every edge counted over its adjusted capacity still had free tracks, so global routing ended
without overflow in each run, and the flow, which stops on a real overflow, went on. The
entries lie in the register file's region and beside it. In ar1 they stand in columns at
x = 1,605 um (y = 129 to 381 um) and x = 2,095 to 2,131 um (y = 446 to 691 um), where the
TopMetal1 stripes' via stacks take a track of Metal3 and Metal5 in each row and the region's
read multiplexers and the memories' data nets cross. A wider region (ar2) pushed the rest of
the band to 63% and moved the entries to the region's corners; a narrower one (ar3) crowded
the region. The density of 55% stays. Run ar1's partial sign-off (``--only`` of the layout and
timing groups) passed all twelve groups, with setup +0.446 ns and hold +0.084 ns and both
rails' IR drop within the limit.

The floorplan check follows the new outline (die area, whole rows and sites, aspect,
utilization at scan-flop area between 60% and 70%, strip ends and each edge's pin order
against release 2.3's). Run z1f ran it on release 2.3's routed layout from run r23p, where it
failed as it must::

    FAIL outline: die 3538.08 x 903.42 um, 3196372 um2, over 2720000 um2
    FAIL utilization: 56.9%, expected 61% at the floorplan and at most 70% later
    floorplan check: 2 failures

Run z1u ran the own utilization check on r23p's floorplan, which it failed at 51.76%
against the 61.3% of the smaller outline; on b1 it passed at 61.30%.

Run b1's layout, whose views are committed, by class beside release 2.3's (run r23p):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 2.3 (mm2)
     - Release 3.0, b1 (mm2)
     - Change
   * - Flip-flops
     - 0.7590
     - 0.7591
     - 0.0%
   * - Combinational
     - 0.3091
     - 0.3093
     - +0.1%
   * - Buffers and inverters
     - 0.0986
     - 0.0990
     - +0.4%
   * - Clock tree
     - 0.0391
     - 0.0376
     - -3.8%
   * - Clock gates
     - 0.0039
     - 0.0039
     - 0.0%
   * - Spares
     - 0.0547 (89 clusters of 41 cells)
     - 0.0530 (82 clusters of 42 cells)
     - -3.1%
   * - Standard cells
     - 1.2645
     - 1.2619
     - -0.2%
   * - Decoupling
     - 0.3608
     - 0.3618
     -
   * - Die
     - 3.196
     - 2.708
     - -15.3%

Levers
------

The die is set by the outline, and the outline by the die-area limit, so the lever that
recovers the area is placement: the same cells in a core of 2.617 mm2 in place of 3.098 mm2,
at 61.3% at the floorplan (cells at scan-flop area and macros, as release 1.0 counted them)
and 63.8% of the band after routing (run b1, floorplan check). Its gain is the whole 15.3% of
the die. The cells themselves stay within 0.2% of release 2.3's: the clock tree lost 3.8% on
the shorter band, the spares 3.1% on the new grid, and repair's buffers rose by 0.4%. No RTL
change was made for area, and synthesis and repair keep release 2.3's settings, since the
outline met the die goal with them at the first placement and every timing check held
(ar1, b1); none of the area report's classes offered a gain that a change of those settings
could justify against its timing cost.

Sign-off of run b1
------------------

Run sb1 is ``signoff run signoff/snowcap_ctr.toml -D run=b1 -j 4`` at 3051af4, the whole
sign-off with the kit's extra DRC rules (a run outside a release), beside the locked limits,
in 54 minutes. It passed every check, and the extra rules found no marker::

    PASS  drc          3 of 3 items passed, 3236 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS snowcap_ctr: 31 passed; not applicable: frozen, levels, faults

The record, which still held release 2.2's figures, was renewed from the same layout while sb1
ran, by runs rec1a (``--only
bench,size,placement,routing,slack,exceptions,power,record --record``) and rec1b (``--only
constrained,record --record``), so sb1's record check, read last, compared the new file and
passed. Its figures, which the release run repeats on the same layout:

=========================  ===============  ==============
Figure                     Release 2.3      b1
=========================  ===============  ==============
``die_area_um2``           3,196,370        2,707,560
``cell_area_um2``          1,264,490        1,261,910
``setup_slack_ns``         +0.259           +0.210
``hold_slack_ns``          +0.060           +0.087
``power_mw``               73.57            73.56
``clock_latency_ns``       2.489            2.411
``clock_skew_ns``          0.202            0.215
``port_skew_ns``           0.120            0.105
``clock_slew_ps``          102              100.0
``ir_drop_pct`` (worst)    0.079            0.116 (``VDD``)
``wire_length_um``         4,705,140        4,690,650
``mutants_percent``        96.7             96.7 (90 in control)
=========================  ===============  ==============

The worst setup path is the register port's read path, func mode at the slow corner, from
``u_reg_port.access_address[2]`` to ``u_reg_port.core_read_data[0]``; the worst hold is a
register file scan link at the fast corner, ``u_regfile.g_entry[0].carrier_value[30]`` to the
next entry's scan input, +0.087 ns in both modes. Sign-off's ``ir`` gives the worst rail; its
logs give ``VDD`` 1.39 mV (0.12%) and ``VSS`` 2.53 mV (0.21%), the rail with four feeds.

Release run
-----------

Run rel12 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 88848e3 beside the
locked limits, in 1,537 s. Its routed DEF equals b1's (sha256 ``63725928856f...``), and so does
its GDS digest (``393f1c557ecc...``); both are now ``runs/release_3_0.sha256`` and
``runs/release_3_0.gds_digest``. Every item of ``make signoff`` returned 0::

    SIGNOFF PASS snowcap_ctr: 31 passed; not applicable: frozen, levels, faults
    pass floorplan_utilization 61.30% (1604472 of 2617406 um2)
    floorplan check: all passed
    pass bench_1_0 34 runs pass, and 2 differ only in STATUS bit 2: test=backpressure in
      bench_1_0_older_1_0 (1 STATUS reads), test=backpressure in bench_1_0_older_2_2 (1 STATUS reads)
    views: 0  signoff: 0  checks: 0  floorplan: 0  bench_1_0: 0

Its figures equal sb1's in the table above. At a release the mutants count the held bench
alone, 93.3% (90% in control), and the kit's extra DRC rules are left out, which sb1 ran on
the same layout. Run st2 then ran the metal-only flow's start check on b1's layout against
the committed digests, and it passed.
