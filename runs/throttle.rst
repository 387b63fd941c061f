Release 2.3: the queue throttle status bit
==========================================

Release 2.3 adds ``THROTTLED``, ``STATUS`` bit 2, to release 2.2 as a metal-only change from
its spare cells. The function is described in the Snowcap-CTR specification, section Symbol
queue and output, and the way a change is made from spares in section Metal-only changes.
The change's RTL, model, testbench and constraints are the patches in ``eco/``, and its
layout is made by ``make throttle`` from the main flow's routed layout, which must be
release 2.2's. Each run below is in the working tree unless it says otherwise. Its timing
is the flow's own, extracted and scaled to sign-off's corners, unless it names sign-off.

Release 2.2 in the working tree
-------------------------------

Run base is ``make flow FLOW_RUN=base`` at 321459c. Its routed DEF equals run rel9's byte for
byte (sha256 ``81d4a3bfdfe4...``) and its GDS has rel9's digest (``d4b1b9a3c80f...``), so the
change starts from release 2.2's layout. These two digests are now ``runs/release_2_2.sha256``
and ``.gds_digest``, which ``make release-2-2`` compares and the change's start stage checks.
The flow took 3 minutes 58 seconds on four threads. The project's own checks on it (run k0,
``make checks FLOW_RUN=base``) passed with the spare report that knows used spares, no spare
being used.

Mapping onto spares
-------------------

Run t1 is the change's layout. Its mapping (``make throttle-map``) simulated release 2.2's
routed netlist and a whole synthesis of the patched RTL from the same 32,768 random patterns,
half of them with the access address held at ``STATUS``::

    registers added: 2: u_reg_port.throttled$_DFF_PP0_, u_reg_port.throttle_seen$_DFF_PP0_
    endpoints compared: 25611, changed: 1
    changed endpoint u_reg_port.core_read_data[2]$_DFF_P_/D
    mend u_reg_port.core_read_data[2]$_DFF_P_/D at _31666_/A1 (net _02951_): multiplexer selects
      the inverse of u_reg_port.throttled$_DFF_PP0_ where _01469_ is 1 (10 pins and 1 selects fit)

The registered flag takes the inverse of ``_29654_``, the net that ``almost_full_held`` loads,
and the bit's next state copies a NAND3 and an A21O of the new synthesis. Synthesis onto the
spare kinds alone mapped these three cells to a NAND2, an AOI21, an OAI21 and two inverters. The read-back is mended at ``_31666_``, the local-data gate of bit 2, whose input
``_02951_`` carries the ``SEED_PHASE`` and ``QUEUE_LEVEL`` terms, by a spare multiplexer that
selects the inverted bit where ``_01469_`` is 1. ``_01469_`` is the existing ``STATUS``
decode that bits 0 and 1 use, and it is the only net of the layout that fits as the select.
No access address bit gains a load.

The register port's local decode and the source of the almost-full flag lie at x = 2,300 to
2,400 um, in the east half of the band, not beside the register port's pins at the west
edge. Only a corner cluster's gate can be taken with every free gate still within 170 um,
and the mapping took the nearest of those, ``b2_23`` at the north-east corner, 1.1 mm from
those nets; the west corner clusters are 2.3 mm away. Every connection over 250 um got a
spare buffer at its source, five in all. The change uses 15 spares in five clusters:

.. list-table:: Spares used by release 2.3 (run t1)
   :header-rows: 1

   * - Cluster
     - Spares
     - Use
   * - b2_23
     - gate, flop_0, flop_1, aoi21_1, oai21_0, inv_0, inv_3, buf_0
     - gate enabled, the bit and the registered flag, the bit's next state, the inverted bit
       for the read-back and its buffer
   * - b1_15
     - mux2_0, nand2_0, inv_3, buf_1
     - the read-back multiplexer, the clear term, the inverted flag, a copy of ``_01464_``
   * - b1_07, b1_14, b1_16
     - buf_0, buf_0, buf_1
     - a copy of ``access_wdata[2]``, the clear term and the flag towards b2_23

Each kind's largest distance from a site to a free spare stays within 170 um: the buffers'
rose from 154.3 to 162.1 um, and every other kind's is release 2.2's (gate 164.7 um).

Timed on release 2.2's database before any wiring (``make throttle-mapped-timing``, on
placement estimates so that only the patch differs), the path into ``core_read_data[2]``
kept its slack of +0.503 ns, which runs through another local term, and the path through the
multiplexer met by +0.506 ns, of which the multiplexer took 0.258 ns. The bit's next state
met by +1.622 ns and the registered flag by +3.888 ns, and the worst hold through the patch
was +0.252 ns.

Metal-only routing
------------------

The routing stage (``flow/metal_route.tcl``) holds every net that the change leaves as
special wiring in its session, and the splice puts only the changed nets' wiring into a copy
of release 2.2's DEF. Six attempts on t1's edits failed before it held:

.. list-table:: Routing attempts on run t1's edits
   :header-rows: 1

   * - Attempt
     - Change
     - Found
   * - 1
     - tapped nets routed with their old wiring as it was
     - the splice refused: ``tapped net spare_b2_23_flop_0_scan_q lost 1 pieces of its wiring``
   * - 2
     - tapped nets' old wiring FIXED in the session
     - the compare check refused a ``Via4_YX`` at (1148.64, 429.66) um: the branch of
       ``access_wdata[2]`` joined its Metal5 trunk
   * - 3
     - top layer of the session Metal4
     - five loops on ``access_wdata[2]`` at its Via4 pads: the router no longer saw the
       Metal5 trunk and joined the pieces below it again
   * - 4
     - Via4 and TopVia1 blocked over the die
     - 74,419 cut shorts with existing cuts
   * - 5
     - the cut layers blocked over each tapped net's upper wire
     - 16 cut spacing markers against neighbours' cuts
   * - 6
     - a line 0.02 um wide along the middle of that wire, with windows at the net's cuts
     - 2 cut spacing markers at the ends of a jog
   * - 7
     - the same, clear of the wire's ends
     - passed

The seventh attempt routed 31 nets (12 new, 6 tapped, 13 rerouted) in 11 s, with no rule,
wiring or antenna marker::

    metal check: rule violations 0, antenna violations 0, wiring faults 0, route check violations 0
    pass held nets identical in connections and wiring: 62939 of 62939
    pass tapped nets keep all their old wiring: 6 of 6
    pass new wiring on Metal1-Metal4 and Via1-Via3 only: 812 paths
    pass tapped nets' branches run on Metal2-Metal4, Metal1 only under vias and patches

Timed after extraction, the path into ``core_read_data[2]`` met by +0.493 ns and the path
through the multiplexer by +0.558 ns; the bit's next state met by +1.321 ns and the flag by
+3.701 ns, the worst hold through the patch was +0.260 ns, and the layout's worst setup and
hold slacks stayed release 2.2's (+0.234 and +0.082 ns).

The abstract written from t1 first differed from release 2.2's in the place of the ``VDD``
and ``VSS`` pins alone: a database read from DEF holds the supply pins first, where the main
flow makes them last. The changed layout is now read from a copy with its supply pins last,
and t1's abstract equals release 2.2's byte for byte.

Sign-off on the way
-------------------

Run q1 (``--only`` placement, structure, antenna, crossings, electrical, slack, frozen,
constrained, exceptions, clocks, sdc, rtl and equiv on t1) passed all but two:

* ``frozen`` failed every change on Metal1 to Metal4: its ``layers`` list names the layers that
  must not change, and the configuration had listed the changeable ones. It now lists Via4 to
  TopMetal2.
* ``equiv`` left 20 registers undecided, ``u_timing_loop.product_q[8]`` to ``[27]``. The whole
  synthesis of the patched RTL built the timing loop's multiplier anew (its latest path moved
  from the multiplier to the register port), and the checker could not prove it against the
  layout's. The change's ``files.synth`` is now release 2.2's synthesized netlist with the same
  patch (``spare_patch.py apply``), and the ``rtl`` check proves the layout against the
  patched RTL itself, which q1 passed.

Run q2 (``--only frozen,equiv,size``) then passed: ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0, and ``nets_rerouted`` 31.

Own checks
----------

Run k1 is ``make throttle-checks`` on t1: every own check of release 2.2 on the changed layout
(scan shift through all eight chains, reset outputs, register-file gating and region, clock
insertion, loop bound, acquisition gating with the patched bench, floorplan) and the spare
report with the change's list passed::

    pass spares_used 15 spares (5 bufs, 3 invs, 1 mux2, 1 nand2, 1 aoi21, 2 flops, 1 gate, 1 oai21)
      in clusters b1_07, b1_14, b1_15, b1_16, b2_23, inputs off their ties and outputs loaded,
      2 idle flops behind the used gates checked as free
    pass spares_distance gate: 164.70 um at the site (3191.28, 595.35), 88 free cells of 89, bound 170 um
    pass spares_fault_unlisted the report fails with FAIL spares_logic on spare_b1_07_buf_0
    pass spares_fault_loaded_output the report fails with FAIL spares_logic on spare_b1_03_inv_0/Y

Release 2.2's bench on the patched RTL
--------------------------------------

Run bd1 is ``make throttle-bench-2-2``. Eleven of release 2.2's twelve runs pass unchanged.
``backpressure`` reads ``STATUS`` after the queue has held the input back and now sees bit 2
set, the one difference that release 2.3 allows::

    ERROR 117213.6 ns: event read after sample 8000: read of 002 gave 00000006, expected 00000002
    pass bench_2_2 11 runs pass, and 1 differ only in STATUS bit 2: test=backpressure (1 STATUS reads)

Run bd2 is ``make throttle-bench-2-2-fault``: the patched bench on release 2.2's RTL, where the
same script must fail, and did (``backpressure`` and ``core_reset``, first ``THROTTLED reads 0
in a STATUS read decoded in cycles 9156 to 9156``).

Sign-off of the change
----------------------

Run s23 is ``signoff run signoff/snowcap_ctr_throttle.toml -D run=t1 -D base=base --record``
with every check but ``drc``, which runs the kit's extra rules outside a release and was run
on its own (run d23). Its figures are the change's rows in ``runs/signoff.csv``. It passed
all 30 checks that it ran, in 20 minutes::

    PASS  frozen       12 of 12 items passed
          base_layers, ports, pins, pin_order, outline, clock_tree: 0 changes
          layer/Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes
    PASS  goals        15 of 15 items passed
          cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0)
          nets_rerouted 31 (at most 40); period_ns 6.667; bench_msym_per_s 75; power_mw 73.569 (at most 88.9)
    PASS  slack        42 of 42 items passed
          setup/func/slow_1p08V_125C 0.25885 ns, u_reg_port.access_address[0]$_DFF_P_/Q to u_reg_port.core_read_data[19]$_DFF_P_/D
          hold/shift/fast_1p32V_m40C 0.05972 ns, rst_n to u_core_reset_sync.meta$_DFF_P_/D
          hold/func/fast_1p32V_m40C 0.080234 ns, reg_wdata[18] to u_reg_port.held_wdata[18]$_DFF_P_/D
    PASS  power        4 of 4 items passed
          total 73.57 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  mutants      29 of 30 caught (96.7%), 18 of 20 in control (90%)

Sign-off lists only the worst paths, so ``make throttle-path-report`` timed the paths into
``core_read_data[2]`` on s23's slow-corner parasitics with the change's constraints: the
worst met by +0.545 ns, through another local term, and the one through the read-back
multiplexer by +0.592 ns::

    Startpoint: u_reg_port.access_address[0]$_DFF_P_
    Endpoint: u_reg_port.core_read_data[2]$_DFF_P_
         1    0.013    0.111    0.412    6.170 ^ spare_b1_15_mux2_0/X (sg13g2_mux2_1)
         1    0.025    0.255    0.287    6.457 v _31666_/Y (sg13g2_a21oi_1)
                       0.370    0.004    7.909 v u_reg_port.core_read_data[2]$_DFF_P_/D (sg13g2_sdfrbpq_2)
                                         0.592   slack (MET)

The worst setup and hold paths, the clock figures (latency 2.489 ns, skew 0.202 ns, port
skew 0.120 ns in shift and 0.044 ns in func, slew 102 ps) and the static IR drop (0.079% and
0.075%) are release 2.2's (run s22). Power rose from 73.53 to 73.57 mW: the gate of b2_23
and its four flops, now clocked in every cycle, draw 34 uW.

.. list-table:: Release 2.3 against release 2.2
   :header-rows: 1

   * - Figure
     - Release 2.2 (s22)
     - Release 2.3 (s23)
   * - Cells added, removed, resized, moved
     - -
     - 0, 0, 0, 0
   * - Nets rerouted
     - -
     - 31 (12 new, 6 tapped, 13 wired again)
   * - Setup slack, worst
     - +0.259 ns
     - +0.259 ns, the same path
   * - Hold slack, worst
     - +0.060 ns
     - +0.060 ns, the same path
   * - Path into ``core_read_data[2]``
     - not reported
     - +0.545 ns, +0.592 ns through the multiplexer
   * - Power at the workload
     - 73.53 mW
     - 73.57 mW
   * - Wire length
     - 4,697,890 um
     - 4,705,141 um
   * - Mutants, coverage
     - 93.3% and 90%; 99.6% and 99.0%
     - 96.7% and 90%; 99.6% and 99.2%

Rebuilds, DRC with the extra rules and the release runs
-------------------------------------------------------

Run t1b rebuilt the change from an empty change folder at 6961b81 (``make flow FLOW_RUN=base``,
then ``make throttle throttle-views THROTTLE_RUN=t1 FLOW_RUN=base``). It made the same
mapping and edits, and its routed DEF has t1's sha256 (``da6342deefde...``); its Liberty files
at both corners, its abstract and its list of used spares equal the committed ones byte for
byte. At b19c65e the same command had stopped at the timing stage's stamp, which hashed the
patched constraints before anything had written them; 6961b81 makes the timing, finish and
views stamps wait for the patched sources. Run t1c repeated it in a fresh build folder for
run d23, with the same DEF digest and views.

Run d23 is ``signoff run signoff/snowcap_ctr_throttle.toml -D run=t1 -D base=base -j 4
--only drc`` on t1c. Outside a release the check runs the kit's extra rules::

    PASS  drc          3 of 3 items passed, 3329 s
          gds/wires: 0 shapes of the database are missing from the GDS
          gds/cells: 0 cells differ between the GDS and the database
          deck: ran 862 KLayout rules; markers in build/signoff/t1_drc/drc
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
          note: density was not checked

Its figure ``drc_violations`` is 0. The memories are checked as black boxes and density is
not checked. Run s22 ran the same 862 rules on release 2.2, also with 0 markers.

Run rel10 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of 6961b81 beside
the locked limits. It rebuilt release 2.2, which passed in full (``SIGNOFF PASS snowcap_ctr:
31 passed``, every own check, release 1.0's twelve bench runs), and built the change as run
``main``, with t1's DEF digest. The change's sign-off passed (``SIGNOFF PASS
snowcap_ctr_throttle: 32 passed; not applicable: levels, faults``), and one of its own checks
failed::

    FAIL spares_used_list views/snowcap_ctr_spares_used.csv is not this mapping's
    throttle_checks: 2

The rows of the two lists were equal; the header of the list named the run that wrote it,
``t1`` in the committed copy and ``main`` in the release run. Commit 3a3b31a writes a header
that names no run. Run t2 (``THROTTLE_RUN=t2``, in the working tree at 3a3b31a) rebuilt the
change under another name with t1's DEF digest and Liberty files and wrote the committed list
again, whose header is the only line that changed. Run rel10 names no release; CI at 6961b81
(run ci21, 863 s) passed.

Run rel11 is the same on a clean checkout of 3a3b31a beside the locked limits, in 47 minutes
(the end of the run, ``make signoff`` printing each item's status)::

    SIGNOFF PASS snowcap_ctr: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS snowcap_ctr_throttle: 32 passed; not applicable: levels, faults
    pass spares_used_list the committed list of used spares is this mapping's
    views: 0
    signoff: 0
    checks: 0
    floorplan: 0
    bench_1_0: 0
    throttle_views: 0
    throttle_signoff: 0
    throttle_checks: 0

Release 2.2's routed DEF had rel9's sha256 (``81d4a3bfdfe4...``), and the change's had t1's
(``da6342deefde...``). The change's goals and frozen table, condensed from its sign-off
report to one line a group of items::

    goals  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0 each)
    goals  nets_rerouted 31 (at most 40); period_ns 6.667; bench_msym_per_s 75; power_mw 73.569 (at most 88.9)
    frozen base_layers, ports, pins, pin_order, outline, clock_tree: 0 changes
    frozen layer/Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes

Its slack and power repeat s23's (setup +0.259 ns, hold +0.060 ns, 73.569 mW), and so does
its coverage (99.6% of lines, 99.2% of branches). At a release the further bench in ``tests/``
does not count, so mutants were counted with the patched bench alone: 28 of 30 caught (93.3%)
and 18 of 20 in control (90%), where s23 with the further bench caught 29 of 30.
``make throttle-path-report`` on its parasitics gave +0.545 ns into ``core_read_data[2]`` and
+0.592 ns through the read-back multiplexer. Every own check on both layouts passed, among
them the spare report with the list of used spares (the buffers' largest distance over the
free spares 162.06 um, the gate's 164.70 um) and its two fault runs. Release 2.3 is
commit 3a3b31a, named by run rel11. CI at that commit (run ci22, 565 s, with an empty HOME)
passed.
