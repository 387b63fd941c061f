Runs
====

Each row is one run of the flow from a clean checkout of the named commit. Setup is at the slow
corner (1.08 V, 125 C) with 5% OCV and 225 ps of uncertainty. Hold is at the fast corner, and
before a clock tree it is given for information only, because hold repair follows the tree. Cell
area counts standard cells without the macros (0.498 mm2).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - count11
     - fe7a3c6 with CARRIERS = 11
     - synthesis
     -
     -
     -
     -
     -
     - see record
     - `ci1 <ci1.rst>`_
   * - count12
     - fe7a3c6 with CARRIERS = 12
     - synthesis
     -
     -
     -
     -
     -
     - see record
     - `ci1 <ci1.rst>`_
   * - ci1
     - fe7a3c6
     - detailed placement
     - +0.243
     - 0.000
     - -0.225 (no tree)
     - not routed
     - not routed
     - 0.936 synthesized, 1.164 placed with scan flops and repair
     - `ci1 <ci1.rst>`_
