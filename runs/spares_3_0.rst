Release 3.0: spare clusters with two gates
==========================================

Release 3.0 is a new base layout in the smaller die of the Snowcap-CTR specification, section
Area and outline. Its spare recipe differs from release 2.2's in one point: each cluster holds
two clock gates, and each gate clocks two of the cluster's four flops (``spare_<cluster>_gate_0``
clocks ``flop_0`` and ``flop_1``, ``gate_1`` clocks ``flop_2`` and ``flop_3``). A change that
needs a register opens one gate, and the cluster's other gate with its two flops stays free.
The gates' bound of 170 um must therefore hold over the remaining gates with any one gate
taken, which the spare report now checks as the kind "gate, one taken". Each run below is
``make flow FLOW_RUN=NAME THREADS=4`` in the working tree unless it says otherwise, and its
timing is the flow's own after the timing ECO stage. These runs are not release 2.0's sign-off
runs s1 and s2.

Grid on the new band
--------------------

The band between the strips' keep-outs runs from y = 150.12 to 681.48 um, 531.36 um high
(603.2 um in release 2.2), over the core's length of 3,235.68 um. The spare stage reads both
from the database and derives the grid by release 2.2's rule:

* 21 columns at a pitch p = 3,235.68 / 21 = 154.08 um,
* three staggered rows s = (531.36 + p/2) / 3 = 202.8 um apart,
* outer rows s/2 - p/4 = 62.9 um from the band's edges, so that a site on an edge and a site
  midway between two rows both lie s/2 + p/4 = 139.9 um from the nearest cluster centre
  (153.9 um in release 2.2).

The outer rows get one more cluster at each end, which gives 23, 22 and 23 clusters in the
band. Each free end gets one row at its middle height at no more than the pitch: 9 clusters
in the north-west end (x = 10.08 to 1,356.16 um), 4 in the gap between the result and queue
memories (x = 1,639.04 to 2,252.16 um) and 1 in the south-east end (80.3 um long). The 82
clusters hold 3,444 cells and 52,966 um2 (4.2% of the standard-cell area of run s3), and 22
of them lie in the register file's region (x = 1,084.8 to 2,170.6 um), against 17 in release 2.2.

The plan's review had rows 228 um apart, which is release 2.2's spacing. On the new band it
leaves 37.7 um to the edges and puts a site midway between two rows 114 + 38.5 = 152.5 um from
the nearest centre. Run s1b is s1's global placement with that spacing. Its gates' largest
distance was 158.70 um and 162.78 um with one taken, against 145.50 um and 149.58 um on s1's
grid, so the derived spacing stays.

In a cluster the two gates abut in the middle of the middle row, each with its two flops in
the corners on its own side. After the clock tree each gate has moved towards its flops
(``spare_s0_00_gate_0`` and ``gate_1`` from x = 1,711.9 and 1,720.1 um in s1's placed layout to
1,700.4 and 1,729.7 um in the routed one), so the figure with one gate taken grows between the
placed and the routed layout.

Runs
----

Run s1 was made before the outline reached the main line, with this branch's spare scripts
(those of b7a9e14) and the core, die and pins set by hand in the settings and pins files (not
committed), to the die, core and memory places that e836f01 then gave. Run s2 is the same
flow on the main line's outline (bc2f071), with the flow files of 0a28e3f, and run s3 is
``make flow`` at 0a28e3f, whose placed and routed DEF equal s2's byte for byte (sha256
``63725928856f...`` routed). Runs s1c and s2c are s1 and s2
with release 2.2's spare scripts and constraints (one gate a cluster, d9930cd), built up to the
timing ECO stage to see what the second gate costs.

.. list-table:: The runs
   :header-rows: 1

   * - Run
     - Gates a cluster
     - Setup (ns)
     - Hold (ns)
     - Global-route entries
     - Largest distance, gate; one taken (um, routed)
     - What it showed
   * - s1
     - 2
     - +0.335
     - +0.074
     - 22
     - 144.24; 158.28
     - the derived grid passes on the hand-set outline
   * - s1b
     - 2
     - global placement only
     -
     -
     - 158.70; 162.78 (grid points)
     - rows 228 um apart come 13 um nearer the bound
   * - s1c
     - 1
     - +0.242
     - +0.076
     - 31
     -
     - release 2.2's recipe on the same outline
   * - s2, s3
     - 2
     - +0.191
     - +0.081
     - 93
     - 145.02; 155.82
     - the main line's outline; s3 repeats s2
   * - s2c
     - 1
     - +0.350
     - +0.080
     - 64
     -
     - release 2.2's recipe on the same outline

Every run routed with no violation, at 67.6 to 67.9% utilization. In all four routed runs
the worst setup path starts at the core reset synchronizer (``u_core_reset_sync.held``) and
the worst hold path at the register-port reset synchronizer, so no spare lies on either. The
global router's entries, all with free tracks, went up with the second gate in one pair and
down in the other (s2's lie mostly at the west end of the gap between the result and queue
memories), and setup slack moved both ways too, so neither change is the second gate's. The
clock tree reached 12,189 registers with an insertion spread of 0.274 ns in s2 and 0.318 ns in
s2c (own check, slow corner, placement estimate). The tree builder counted 12,196 sinks on
``clk`` in every run and made 4,021 buffers in s2 and 4,100 in s2c.

Spare report
------------

``make spares-report`` on s2's placed and routed databases passed (s3 gave the same lines)::

    pass spares_complete 82 clusters, 42 cells each, 2 gates of 2 flops
    pass spares_logic 2296 cells, 4428 inputs tied as the recipe gives, outputs unloaded
    pass spares_flops 328 flops on scan chains 0, 1, 3, 5, 6, with scan enable, the core reset _32580_/X, data tied low, their gate's clock and no load beyond the chain
    pass spares_gates 164 gates, enable tied low, test enable from scan_mode, clock from clk through the tree, each clocking its own 2 flops
    pass spares_ties 656 ties, none holding more than 8 inputs (at most 8)
    pass spares_distance gate: 145.02 um at the site (2212.08, 330.75), 164 cells, bound 170 um
    pass spares_distance gate, one taken: 155.82 um at the site (1049.04, 315.63) with spare_b0_07_gate_1 taken, 163 gates left of 164, bound 170 um

.. list-table:: Largest distance from a site to a spare of each kind (um)
   :header-rows: 1

   * - Kind
     - Release 2.2 (sp6, routed)
     - s2 placed
     - s2 routed
   * - gate
     - 164.7
     - 145.50
     - 145.02
   * - gate, one taken
     - (one gate a cluster)
     - 149.58
     - 155.82
   * - flop
     - 148.0
     - 133.44
     - 133.44
   * - NAND2, NOR2
     - 152.0, 152.8
     - 136.98, 137.88
     - 138.36, 137.88
   * - inverter
     - 158.6
     - 143.40
     - 143.40
   * - AOI21, OAI21
     - 155.8, 157.2
     - 141.24, 140.94
     - 141.12, 143.28
   * - XOR2, MUX2
     - 157.0, 154.1
     - 143.70, 141.54
     - 143.70, 141.54
   * - buffer, delay cell
     - 154.3, 157.2
     - 142.32, 139.92
     - 142.32, 139.92
   * - tie-low, tie-high
     - (not recorded), 162.6
     - 138.30, 148.08
     - 138.36, 148.08

The scan shift check (``make checks-scan`` on s2's routed netlist) passed on all eight chains,
1,741 or 1,742 flops on each ``clk`` chain, so every spare flop shifts behind its own gate.
``make flow-ci FLOW_RUN=s3`` (199 s) passed the floorplan check, the equivalence of the placed
netlist with the RTL and the early sign-off run, whose constraint checks read both gates'
selection in the shift constraints::

    pass scan: 8 chains hold all 12277 flops
    PASS  exceptions   3 of 3 items passed, 43 s
    PASS  constrained  19 of 19 items passed, 43 s
    PASS  sdc          23 of 23 items passed, 43 s

Faulty copies
-------------

Run sf2 is ``make checks-spares-fault FLOW_RUN=s2``. The report passed on the routed database
and failed as it must on its copies: with ``spare_b1_03_gate_1`` removed, on the missing gate
and its two flops, and in the distance check with ``spare_b1_03_gate_0`` taken, since b1_03 is
then left without a gate; with an input untied, on that input::

    FAIL spares_complete 1 problem: spare_b1_03_gate_1 is missing
    FAIL spares_flops 2 problems: spare_b1_03_flop_2/CLK comes from nothing, not spare_b1_03_gate_1/GCLK; spare_b1_03_flop_3/CLK comes from nothing, not spare_b1_03_gate_1/GCLK
    pass spares_fault_missing_cell the report fails with FAIL spares_complete on spare_b1_03_gate_1
    FAIL spares_logic 1 problem: spare_b1_03_nand2_2/B is untied
    pass spares_fault_untied_input the report fails with FAIL spares_logic on spare_b1_03_nand2_2/B
    pass spares_distance gate: 146.76 um at the site (543.60, 349.65), 163 cells, bound 170 um
    FAIL spares_distance gate, one taken: 206.46 um at the site (472.56, 360.99) with spare_b1_03_gate_0 taken, 162 gates left of 163, bound 170 um
    pass spares_fault_one_taken the distance check fails with spare_b1_03_gate_0 taken

Run sf3 made two more copies of s2's routed database in a scratch session of the layout tool
(not committed). In the first, ``spare_b2_05_flop_2`` takes its clock from ``gate_0``, and the
report failed on both gates and the flop::

    FAIL spares_flops 1 problem: spare_b2_05_flop_2/CLK comes from spare_b2_05_gate_0/GCLK, not spare_b2_05_gate_1/GCLK
    FAIL spares_gates 2 problems: spare_b2_05_gate_0/GCLK clocks spare_b2_05_flop_0/CLK, spare_b2_05_flop_1/CLK, spare_b2_05_flop_2/CLK, not spare_b2_05_flop_0/CLK, spare_b2_05_flop_1/CLK; spare_b2_05_gate_1/GCLK clocks spare_b2_05_flop_3/CLK, not spare_b2_05_flop_2/CLK, spare_b2_05_flop_3/CLK

In the second, cluster b2_05 is put to use as a metal-only change would: ``gate_1``'s enable
moves to the cluster's tie-high, and ``flop_2`` with ``inv_0`` becomes a toggle flop. With a
list of these three spares the report passed, with ``flop_3`` checked as a free flop behind
the open gate::

    pass spares_used 3 spares (1 flop, 1 gate, 1 inv) in cluster b2_05, inputs off their ties and outputs loaded, 1 idle flop behind the used gates checked as free
    pass spares_distance gate: 145.02 um at the site (2212.08, 330.75), 163 free cells of 164, bound 170 um
    pass spares_distance gate, one taken: 155.82 um at the site (1049.04, 315.63) with spare_b0_07_gate_1 taken, 162 free gates left of 164, the last free gate of b2_05 kept, bound 170 um

Before 0a28e3f the case with one gate taken also took ``spare_b2_05_gate_0``, the used
cluster's last free gate, and failed (``FAIL spares_distance gate, one taken: 200.40 um ... with
spare_b2_05_gate_0 taken``). It now takes a gate only from clusters whose gates are all free,
which is what the next change may do. ``make checks-spares-used-fault`` on this copy and list
passed: the report failed with the gate left off the list (``spare_b2_05_gate_1/GATE is tied
by spare_b2_05_tiehigh_0, not low`` and ``spare_b2_05_flop_2 is used behind
spare_b2_05_gate_1, which the list leaves free``) and with a free output loaded.

Runtime
-------

.. list-table:: Seconds per stage, four threads
   :header-rows: 1

   * - Stage
     - s1
     - s2
     - s3
   * - synthesis
     - 10
     - 13
     - 13
   * - floorplan and scan swap
     - 2
     - 2
     - 0
   * - global placement, spares and stitching
     - 15
     - 18
     - 12
   * - placement
     - 15
     - 11
     - 11
   * - clock tree
     - 53
     - 47
     - 45
   * - global route and repair
     - 28
     - 22
     - 22
   * - detailed route
     - 42
     - 38
     - 35
   * - timing ECO
     - 28
     - 29
     - 25
   * - GDS, pictures and (s3) area report
     - 17
     - 21
     - 21
   * - total
     - 210
     - 201
     - 184

The spare report took 7 to 10 s on either database, with the case of one gate taken.

Not run or not checked
----------------------

No whole sign-off was run, and of the project's own checks only the spare report, the clock
tree check and the scan shift check ran, with the checks of ``make flow-ci``. ``make checks-spares`` on s2 fails the map's comparison,
since the committed map and the integration notes' table are release 2.2's and the map now has
a ``gate`` column. With the committed list of release 2.3's used spares the map stops
earlier, because release 3.0 has no cluster b2_23 (``views/snowcap_ctr_spares_used.csv lists
spare_b2_23_aoi21_1 as b2_23 aoi21, which is no such spare``). Both are written again when
release 3.0's views are committed. The power drawn by the second gate's clock pin was not
measured, and the views check, which counts one warning per spare gate in the shift
constraints, was not run. The metal-only flow chooses a cluster's flops without regard to
their gate and was not run on this layout.
