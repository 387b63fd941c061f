rel: the first whole sign-off run from a clean checkout
=======================================================

``make signoff`` on a clean checkout of 983c561 (RTL frozen at 9166321), beside the locked
limits. The flow rebuilt the layout from synthesis to GDS in about four minutes (the same stages
as route5, and a byte-identical DEF), then ``signoff run signoff/snowcap_ctr.toml`` ran whole
with four cores, then the project's own checks ran on the routed design.

Sign-off
--------

Every check passed but ``record``: 29 passed, frozen, rebuilt, levels and faults were not
applicable, and the run took 124 minutes in all. Some lines of the report::

   PASS  slack        42 of 42 items passed, 613 s
   PASS  electrical   19 of 19 items passed, 607 s
   PASS  clocks       16 of 16 items passed, 1273 s
   PASS  lvs          12 of 12 items passed, 2718 s
   PASS  routing      6 of 6 items passed, 3602 s
   PASS  ir           2 of 2 items passed, 4257 s
   PASS  gatesim      18 of 18 items passed, 4586 s
   PASS  mutants      2 of 2 items passed, 5193 s
   PASS  drc          3 of 3 items passed, 7213 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for snowcap_ctr: run once with --record, and commit it
   SIGNOFF FAIL snowcap_ctr (not signed off): 29 passed; failed: record

.. list-table:: Slack by mode and corner (ns)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, slow
     - 0.435
     - 0.315
   * - func, typical
     - 1.953
     - 0.172
   * - func, fast
     - 2.555
     - 0.087
   * - shift, slow
     - 5.662
     - 0.279
   * - shift, typical
     - 6.442
     - 0.156
   * - shift, fast
     - 6.843
     - 0.081

Mutants caught were 93.3% of 30 and 90% of 20 in control logic, coverage 99.6% of lines and
99.0% of branches, DRC found no marker with the extra rules, and the router reported none.
Clock latency was 2.653 ns with 0.149 ns of skew and 0.070 ns of port skew.

The record check had nothing to compare with, because ``runs/signoff.csv`` did not exist yet.
The figures were then written from a second clean checkout of the same layout (DEF
byte-identical) by ``signoff run ... --only size,placement,slack,power --record`` and
``--only routing --record``, and the file is committed. The item stays in ``signoff/pending``
until a whole run has compared against it.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst over modes and corners
     - +0.435 ns
   * - Hold slack, worst over modes and corners
     - +0.081 ns
   * - Cells after synthesis
     - 48,578
   * - Cell area, placed and routed
     - 1.215 mm2
   * - Core and die
     - 3.098 mm2 and 3.196 mm2
   * - Power at the workload
     - 84.7 mW
   * - Static IR drop
     - 0.09% (VDD) and 0.07% (VSS)
   * - Signal wire length
     - 4.58 m

The IR drop is fed over every TopMetal1 supply pin of the block, which is sign-off's default.
The chip grid's real feed points (where its TopMetal2 straps cross those pins) are not known
here, so the figure is an estimate that shows little, and the 3% budget was not exercised with
real feed points.

Own checks
----------

All passed on the routed design (``make signoff`` runs them after the sign-off command)::

   pass scan_chain_0 1689 flops on clk
   pass scan_chain_7 88 flops on reg_clk
   pass reset_outputs in_ready, out_valid known for 232 clk cycles, reg_ack for 87 reg_clk cycles with one read
   pass regfile_gating 30 gates for 10 entries x 3 groups, 3210 flops (83, 68, 170 bits a group)
   pass regfile_enable each gate opened by its own port's enable and all 4 carrier bits
   pass floorplan_utilization 51.93% (1608847 of 3098373 um2)
   pass clock_tree_clk insertion 2.250 to 2.694 ns, skew 0.443 ns (slow corner, extracted)
   pass clock_tree_reg_clk insertion 0.457 to 0.511 ns, skew 0.053 ns (slow corner, extracted)
   pass loop_bound_port2 read at 2, write-back at 21, 19 cycles
   pass region: 14800 register file cells inside
   pass scan: 8 chains hold all 11917 flops

Chains 1 to 6 hold 1,690 flops each. Each own check was seen to fail once on a bad input when it
was written (a bypassed or moved scan flop, a flop without reset, a register-file flop on the
raw clock, the database before the scan swap, a loop bound of 24, a macro moved off its strip).
