route1 to route5: clock tree, routing and GDS
=============================================

These runs took the placed design of ci1 on through the clock tree, global and detailed routing
and the GDS merge, each with ``make flow FLOW_RUN=routeN`` on the working tree that became
commit 983c561 (the RTL of 9166321 in route3 to route5). Setup is the flow's own after extraction
at the slow corner, hold at the fast corner. Overflow counts global-route edges over their
adjusted capacity; every such edge still had free tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Reached
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Overflow (edges / tracks)
     - Router DRC
     - Cell area (mm2) / utilization
     - Wall time
   * - route1
     - stopped in detailed routing
     - -0.900 (TNS -20.97)
     - -0.146
     - 8619 / 15289
     - 151 when stopped
     - 1.35 / 60%
     - 32 min
   * - route2
     - GDS
     - +1.227
     - -0.314
     - 30 / 38
     - 0
     - 1.224 / 56%
     - 235 s
   * - route3
     - GDS
     - +0.316
     - +0.052
     - 287 / 383
     - 0
     - 1.225 / 56%
     - 285 s
   * - route4
     - GDS
     - +0.982
     - +0.054
     - 18 / 18
     - 0
     - 1.216 / 55%
     - 216 s
   * - route5
     - GDS
     - +0.851
     - +0.098
     - 86 / 93
     - 0
     - 1.215 / 55%
     - 229 s

route1 failed at the clock tree. The register file's placement region kept the tree's buffers
out of the middle of the band, so the tree reached the gated field groups late::

   [INFO CTS-0901]  Latency 3317.7 - 5668.2 ps, skew 2350.5 ps, largest slew at a register 223.3 ps

Hold padding on the reset net then broke recovery, and detailed routing did not converge, so
the run was stopped. In route2 the region is lifted while the tree is built and restored after,
no deliberate skew is allowed, and the trunk is buffered every 300 um. Skew fell to 136 ps and
the gated field groups arrive with the free branches (2.624 ns against 2.635 ns on average)::

   [INFO CTS-0901]  Latency 2201.1 - 2336.9 ps, skew 135.9 ps, largest slew at a register 140.1 ps

route2 still missed hold by 0.314 ns after extraction, because the flow's estimates did not
follow the extraction rules. route3 sets the layout's wire values from the same rules and repairs
setup and hold once more on the extracted, routed wires, which brought hold to +0.052 ns.

A whole sign-off run on the route4 layout failed electrical on nine memory read-data pins
(worst 95.75 fF at ``u_preamble_mem0/A_DOUT[18]`` against the macro's 64 fF). The read
registers sat away from the macros, behind buffers left by global placement (route4 moved only
37 of the 336 registers). route5 keeps those nets untouched from before global placement and
places all 336 read registers beside their data pins, and ``--only slack,electrical`` passed on
it. The same run's ``record`` check failed only because ``runs/signoff.csv`` had no row yet.

Not done in these runs: the stricter antenna deck of the kit notes. The flow's extraction reads
hold into the memories more pessimistically than sign-off (route2: -0.31 ns against +0.42 ns), so
its repair adds a few buffers that sign-off does not need.
