Release 3.1: three functional faults and the timing of scan_en
==============================================================

Release 3.0 (88848e3) had three functional faults, each reached with legal input at the ports,
and its shift constraints left ``scan_en`` untimed. Release 3.1 repairs all four in the RTL and
the constraints and lays the block out once more from RTL, in release 3.0's outline with its
pins, feed points and spare recipe. Each flow run below is ``make flow FLOW_RUN=NAME
THREADS=8`` in the working tree, and its timing is the flow's own after the timing ECO stage.
The bench runs that show each fault are listed in the design review, findings F1 to F4.

Faults and repairs
------------------

Output words in consecutive cycles. The symbol queue reloaded its output register in the cycle
in which the decoder took the word, so with ``out_ready`` held high two words of consecutive
slots could leave one cycle apart. The register is now loaded only while it is empty. Its rate
is then one word every two cycles, the highest rate of the pushes, so the queue drains as fast
as it fills. The margin of 16 words counts pushes that are not yet in the level and is not
changed. The workload still measures 75.0 Msym/s (run bench1, 2,335 data symbols), and the
backpressure run, which fills the queue to ``almost_full`` and drains it, passes.

Port-2 windows. An access to an entry needed a cycle with no slot read, no slot write-back in
the next cycle and no update of its carrier in flight. With one input bubble a round before a
fixed stream position, the later slots changed parity, and for some carriers no such cycle came
while the pattern lasted. The read now needs only a cycle with no slot read and no update of
its carrier in flight. A seed post reads in that cycle and writes in the first later cycle with
port 2's write register free and its carrier idle. While it waits, it holds the acquisition
fields that it writes back unchanged (78 flops behind one clock gate) and takes them again from
any slot write-back of that group to its carrier. The specification derives the longest waits,
20 and 41 core cycles. The bench's probe of the waits reached exactly these values, and the
acknowledges at the pins reached 11.5 and 18.5 ``reg_clk`` cycles against the bench's bounds of
12.2 and 18.8.

Seed against the ack in flight. A host post granted between the carrier's port-2 write-back
and its port-1 write-back took the stored ``ack``, which the carrier loop's write then
overwrote with the ``seq`` that its read had seen. After acquisition had posted its own seed in
the same slot, the new ``seq`` could equal that value, and neither seed was taken. The top now
keeps, for each carrier, the ``seq`` that its last port-1 read saw (40 flops), and a post
computes its sequence value from it. The reference model already posted host seeds with the
``ack`` after the carrier's last slot, so it is unchanged.

``scan_en``. The shift constraints held ``scan_en`` high, so no mode timed its tree. A first
attempt gave it the tester's budget on both clocks and dropped the pairings of one clock's
budget with the other clock's registers by false paths through the net ``scan_en``. Sign-off's
timer stopped with signal 11 in ``ExceptionThru::matches`` on them (run fx1t). Named by the
port, the same exceptions ran, but sign-off then asked for a crossing bound on those pairings
and found that the false paths matched no path (run fx1u)::

   FAIL  constrained  18 of 19 items passed
         fail crossings/shift: clk to reg_clk: no bound on the paths to
         u_reg_port.held_address[0]$_DFF_P_/SCE ... reg_clk to clk: no bound on the paths to
         ack_due[0][0]$_DFFE_PP0P_/SCE and 12310 more
   FAIL  exceptions   2 of 3 items passed

A bound of one core period can't hold a 16 ns budget, and the limits cap every maximum delay at
7.5 ns. In test the tester drives both clocks from one edge, so the shift constraints now make
``reg_clk`` a clock generated from ``clk`` and time ``scan_en`` on ``clk`` to every scan-enable
pin. The register port's crossing bounds move to the functional constraints. In the shift mode
the paths from the register port into the core keep their setup check at 40 ns and lose their
hold relation, since the ``reg_clk`` tree is about 1.5 ns shorter than the core's and a capture
on both clocks at one edge would race on them; the integration notes ask the chip's patterns
to capture the two clocks in separate cycles. On run fx1's layout every timing check then
passed in both modes (run fx1v), with a shift setup slack of 11.77 ns at the slow corner,
through a ``scan_en`` tree of about 11 ns. The timing models are written with ``scan_en`` free,
so they carry its setup and hold arcs on both clocks.

Layout
------

Run fx1 took the repaired RTL to GDS with the first ``scan_en`` constraints: setup +0.305 ns and
hold +0.084 ns on the flow's extraction, 16 global-route entries over the adjusted capacity and
no router violation. Synthesis gave 48,760 cells and 12,072 flops, 658 and 123 more than release
3.0. Run fx2, with the layout's redundant hold false paths for ``scan_en`` removed, routed the
same way, but its timing ECO stage stopped::

   eco round 1: 1 endpoints below 0.050 ns, 1 cells sized up, worst 0.2272 ns
   [INFO DPL-0035]  rebuffer4056
   [ERROR DPL-0036] Detailed placement failed.

The inverter stood among ``sg13g2_decap_8`` cells, and the stage took out only plain fill
beside a resized cell. It now takes out fill and decap cells within three widths on either side,
and run fx3 sized the inverter up with six cells taken out and rerouted its two nets:

==========================  ==================  =======
Figure                      Release 3.0 (b1)    fx3
==========================  ==================  =======
Setup, after the ECO stage  +0.210 (sign-off)   +0.227
Hold                        +0.087 (sign-off)   +0.085
Global-route entries        93                  27
Router violations           0                   0
Standard-cell area (mm2)    1.2619              1.2789
==========================  ==================  =======

Sign-off
--------

Run fs1 is ``make signoff FLOW_RUN=fx3`` at f43a4f7, outside a release and with the kit's extra
DRC rules, in about 110 minutes, most of them in the extra rules::

   PASS  drc          3 of 3 items passed, 6519 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS snowcap_ctr: 31 passed; not applicable: frozen, levels, faults

Two of the project's own checks failed in it and again in the first release run, rel13 at
443f276, which passed sign-off the same way::

   FAIL acquisition_gating port2_window: no acquiring slot was checked
   FAIL views_constraints_shift the timer read it with 1 warnings, such as 'Warning 1062:
        generated clock reg_clk source pin reg_clk missing paths from master clock clk.'

Both are faults of the checks. The acquisition gating check asked every run for an acquiring
slot, and ``port2_window`` keeps its carriers idle; it now asks each run for a checked slot and
the runs together for acquiring slots, and fails on ``port2_window`` alone. The views check
refused the one warning that the generated ``reg_clk`` implies; it now lets that warning pass
once, in the shift mode. The record of the sign-off figures was renewed on fx3 by runs rec2a and
rec2b (``--record``) before the release runs. Run rel14 at ea6cfe8 is the release run:
``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout beside the locked limits, in 43
minutes::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS snowcap_ctr: 31 passed; not applicable: frozen, levels, faults
   views: 0
   signoff: 0
   checks: 0
   floorplan: 0
   bench_1_0: 0

Its routed DEF equals fx3's byte for byte (sha256 ``0c31e8d7463a...``), and so does rel13's,
and its GDS digest equals fx3's (``78ac3f3306d7...``); both are committed as
``runs/release_3_1.sha256`` and ``runs/release_3_1.gds_digest``. The metal-only flow's start
check passed on fx3's layout against them (st3) and failed against release 3.0's (st3f).

==========================  ===================  ====================
Figure (sign-off)           Release 3.0 (rel12)  Release 3.1 (rel14)
==========================  ===================  ====================
``setup_slack_ns``          +0.210               +0.188
``hold_slack_ns``           +0.087               +0.095
shift setup, slow corner    not timed            +14.39 (``scan_en``)
``power_mw``                73.56                74.50
``cell_area_um2``           1,261,910            1,278,854
``wire_length_um``          4,690,650            4,789,611
``timed_endpoints``         61,641               74,620
IR drop, VDD and VSS        0.12%, 0.21%         0.10%, 0.09%
clock skew, port skew (ns)  0.215, 0.105         0.245, 0.129
mutants, control mutants    93.3%, 90%           96.7%, 90%
==========================  ===================  ====================

Not checked: no pattern of the chip's was run, so the separate capture of the two clocks that
the shift constraints assume rests on the integration notes. The power rose by 0.94 mW, and its
split among the new flops was not measured.

Tests
-----

The testbench gained three runs, written from the specification and the interface by another
author than the RTL's, and a check in every run that no two output words are taken in
consecutive cycles (run tb1):

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Run
     - Release 3.0's RTL (2743464)
     - Repaired RTL (4bfae74)
   * - ``output_spacing``
     - fails: words taken in consecutive cycles
     - passes, 80 of 80 words
   * - ``port2_window``
     - fails: 200 of 660 reads and staging writes and 171 of 302 seed posts
       acknowledged after their bound; 160 of 200 pairs had no window until the
       input stopped
     - passes, bounds 12.2 and 18.8 ``reg_clk`` cycles
   * - ``seed_ack``
     - fails: first data word 49b6128a against the model's 48b6128a, ``seq`` and
       ``ack`` 1 against the model's 3
     - passes for every place of seed B, 17 to 45 cycles into its slot

With the new check, ten of release 3.0's twelve runs fail on its RTL as well. Sign-off takes
at most twelve bench runs, so the three new runs replace ``frame``, ``desc_race`` and
``desc_idle``. Those three still run at every ``make signoff`` as release 1.0's runs and release
2.2's runs on this RTL (``make bench-1-0``), and the twelve new runs give the same coverage
and mutant scores as all fifteen: 99.8% of lines, 99.3% of branches, 96.7% of mutants and 90%
in control logic (run ci26).

The descriptor acknowledge bound of the interface, 12 ``reg_clk`` cycles, was false: a round
in which every carrier fetches and writes back a descriptor keeps the memory busy for 18
cycles. The specification now derives 17 cycles at 7.5 ns and 16 at 6.667 ns, and the
testbench's bound follows the period. A directed sweep of the phases of ``reg_req``, the input
start and the two clocks (run ack1, whose bench was not committed) measured at most 16.998 and
15.998 cycles. The bench's ``desc_idle`` run reaches 8.5 and 7.5 cycles, so it checks the
bound without exercising its worst case, and with a bound of 7 it failed as it must.
