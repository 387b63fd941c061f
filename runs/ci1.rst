ci1: first full-size synthesis and placement
============================================

The whole RTL at ten carriers was synthesized at the slow corner, floorplanned from the measured
area, scan-swapped, stitched and placed at 7.5 ns, from a clean checkout of fe7a3c6 with
``make test`` (the CI sequence, 9 minutes on this machine). The same commit with ``CARRIERS`` set
to 11 and 12 was synthesized alone (runs count11 and count12).

Cell count and the carrier setting
----------------------------------

.. list-table::
   :header-rows: 1

   * - CARRIERS
     - Cells
     - Without buffers and ties
     - Flops
     - Area (mm2)
     - Area with scan flops (mm2)
   * - 10
     - 48,491
     - 45,965
     - 11,915
     - 0.936
     - 1.110
   * - 11
     - 49,868
     - 47,281
     - 12,430
     - 0.971
     - 1.152
   * - 12
     - 50,611
     - 47,885
     - 12,945
     - 1.000
     - 1.189

Every setting lies above the planned 32,000 cells, so ten carriers, the lowest, is nearest and
is kept. The register file alone is 10,817 cells (0.260 mm2) and the converter about 7,000. The
count stays below the specification's ceiling of 64,000 cells. The plan's estimate of 0.8 mm2 of
cells with scan-flop area was low by about 40%, as the design review's finding R7 feared, so the
outline follows the measurement.

Floorplan
---------

The floorplan script sized the core from 1.110 mm2 of cells and 0.498 mm2 of macros at 52%
utilization and 4:1::

   outline: cells 1109547 um2, macros 497888 um2, core 3516.48 x 880.74 um

The floorplan check passed on the placed design::

   pass outline: core 3516.5 x 880.7 um, aspect 3.993
   pass utilization: 53.7%
   pass macros: 7 on their strips, facing the core, on the grid and 40 um apart
   pass keep-outs: no cell within 20.0 um of a macro
   pass pins: 168 on their edges and layers
   pass region: 10911 register file cells inside
   pass scan: 8 chains hold all 11915 flops

The placed layout (``make flow-picture picture``):

.. image:: ../doc/images/snowcap_ctr_placed.png

Timing after placement
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, slow corner, OCV and uncertainty
     - +0.243 ns
   * - Setup TNS
     - 0.000 ns
   * - Hold WNS, fast corner, ideal clocks
     - -0.225 ns (TNS -14.4 ns)
   * - Utilization after repair and detailed placement
     - 54.0%

The placed design meets the first goal (WNS no worse than -0.375 ns, 5% of the period) with
margin. The hold misses are at the SRAM data inputs, with ideal clocks and no hold repair, and
are left to the clock tree step. The equivalence of the netlist with the RTL passed, and the
early sign-off run on the placed DEF passed its sdc, constrained and exceptions checks in both
modes.

Not checked in this run: the clock tree, routing, extracted timing, hold after repair, IR drop,
DRC and LVS.
