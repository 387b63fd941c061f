Runs
====

Each row is one run of the flow, from a clean checkout of the named commit unless the commit
column says otherwise. Setup is at the slow
corner (1.08 V, 125 C) with 5% OCV and 225 ps of uncertainty. Hold is at the fast corner, and
before a clock tree it is given for information only, because hold repair follows the tree.
Up to route5, and for dcap, c1 and c2, the timing is the flow's own after extraction; for rel,
ir1, clock1 and rel2 it is sign-off's. Up to ci9 the core clock is 7.5 ns, and from t1 on it is
6.667 ns (release 2.0, recorded in `grade <grade.rst>`_). From r20 on the runs are those of
release 2.1's power recovery, recorded in `recovery <recovery.rst>`_, from ref21 on those
of release 2.2's spare cells, recorded in `spares <spares.rst>`_, and from base on those of
release 2.3's metal-only change, recorded in `throttle <throttle.rst>`_. Run t1 after base is
the change's layout (``THROTTLE_RUN=t1``), not release 2.0's run t1 of the same name. From st1 on
the runs are those of the fold of release 2.3 into the main line, recorded in
`fold <fold.rst>`_, where run f1 is not release 2.0's run of that name.
Run r23p, release 2.3's two layouts rebuilt for their digests, and the area report by unit
and class on them are recorded in `area <area.rst>`_, and run rr23, ``make release-2-3``, in
`release 2.3 rebuilt <release_2_3_rebuild.rst>`_. The runs s1 to s3 are those of release
3.0's spare clusters with two gates, recorded in `spares_3_0 <spares_3_0.rst>`_, where s1 and
s2 are not release 2.0's sign-off runs of those names. From bench1 on the runs are those of
release 3.1's repair, recorded in `release 3.1 <release_3_1.rst>`_, and its flow runs use eight
threads.
Overflow counts global-route edges over their adjusted capacity, all of which still had free
tracks; from ir1 on it counts the entries of the global router's congestion report. Cell
area counts standard cells without the macros (0.498 mm2). The flow's power estimates of
release 2.0's layout, runs pw1 to pw6, are recorded in `power <power.rst>`_.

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
   * - route1
     - working tree before 983c561
     - detailed routing, stopped
     - -0.900
     - -20.97
     - -0.146
     - 8619 edges
     - 151 when stopped
     - 1.35
     - `route <route.rst>`_
   * - route2
     - working tree before 983c561
     - GDS
     - +1.227
     - 0.000
     - -0.314
     - 30 edges
     - 0
     - 1.224
     - `route <route.rst>`_
   * - route3
     - working tree before 983c561
     - GDS
     - +0.316
     - 0.000
     - +0.052
     - 287 edges
     - 0
     - 1.225
     - `route <route.rst>`_
   * - route4
     - working tree before 983c561
     - GDS, whole sign-off (electrical failed)
     - +0.982
     - 0.000
     - +0.054
     - 18 edges
     - 0
     - 1.216
     - `route <route.rst>`_
   * - route5
     - working tree equal to 983c561
     - GDS
     - +0.851
     - 0.000
     - +0.098
     - 86 edges
     - 0
     - 1.215
     - `route <route.rst>`_
   * - ci2
     - 983c561
     - placement (CI)
     - +1.054
     - 0.000
     - -0.281 (no tree)
     - not routed
     - not routed
     - 0.938 synthesized
     - this table
   * - rel
     - 983c561
     - GDS, whole sign-off
     - +0.435 (sign-off)
     - 0.000
     - +0.081 (sign-off)
     - 86 edges
     - 0
     - 1.215
     - `rel <rel.rst>`_
   * - ir1
     - 7f36327 (rel's layout)
     - sign-off power and IR drop at the chip grid's feed points
     - +0.435 (sign-off)
     - 0.000
     - +0.081 (sign-off)
     - 74 entries
     - 0
     - 1.215
     - `closure <closure.rst>`_
   * - dcap
     - working tree before 44eae1b (rel's netlist)
     - GDS, sign-off slack and electrical
     - +0.848
     - 0.000
     - +0.098
     - 74 entries
     - 0
     - 1.215 and 0.360 of decap
     - `closure <closure.rst>`_
   * - clock1
     - working tree before 8a575f0 (rel's netlist)
     - GDS, sign-off clocks and slack
     - +0.484 (sign-off)
     - 0.000
     - +0.068 (sign-off)
     - not counted
     - 0
     - not counted
     - `closure <closure.rst>`_
   * - c1
     - working tree equal to 927a19f
     - GDS, views, sign-off without record
     - +0.792
     - 0.000
     - +0.088
     - 150 entries
     - 0
     - 1.228 and 0.360 of decap
     - `closure <closure.rst>`_
   * - c2
     - working tree equal to aed3a4c
     - GDS, views, sign-off figures recorded
     - +0.425 (sign-off)
     - 0.000
     - +0.011 (sign-off)
     - 158 entries
     - 0
     - 1.227 and 0.360 of decap
     - `closure <closure.rst>`_
   * - rel2
     - d71312b
     - whole sign-off with --release: parasitics and record failed
     - +0.425 (sign-off)
     - 0.000
     - +0.011 (sign-off)
     - 158 entries
     - 0
     - 1.227 and 0.360 of decap
     - `rel2 to rel4 <release.rst>`_
   * - ci4
     - d71312b
     - placement (CI, empty HOME, 565 s)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - this table
   * - rel3
     - d1741f9
     - whole sign-off with --release, stopped after slack
     - +0.425 (sign-off)
     - 0.000
     - +0.011 (sign-off)
     - 158 entries
     - not run
     - 1.227 and 0.360 of decap
     - `rel2 to rel4 <release.rst>`_
   * - ci5
     - c9325be
     - placement (CI, empty HOME, 557 s)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - this table
   * - rel4
     - c9325be
     - GDS, views, whole sign-off with --release
     - +0.425 (sign-off)
     - 0.000
     - +0.011 (sign-off)
     - 158 entries
     - 0
     - 1.227 and 0.360 of decap
     - `rel2 to rel4 <release.rst>`_
   * - ci6
     - 3c20be7
     - placement (CI, empty HOME, 656 s)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - this table
   * - e1
     - fb67dd1 in the working tree, on rel4's database
     - ECO to GDS (first patch)
     - +0.218 (sign-off)
     - 0.000
     - -0.359 (sign-off)
     - not run
     - 0
     - not counted
     - `e1 to e6 <eco.rst>`_
   * - e2
     - working tree, on rel4's database
     - ECO to GDS (old delay cells kept)
     - +0.276 (sign-off)
     - 0.000
     - +0.011 (sign-off)
     - not run
     - 0
     - not counted
     - `e1 to e6 <eco.rst>`_
   * - e4
     - working tree, on rel4's database
     - ECO to GDS (new cells at removed cells' places)
     - -0.009 (sign-off)
     - -0.012
     - +0.011 (sign-off)
     - not run
     - 0
     - not counted
     - `e1 to e6 <eco.rst>`_
   * - e5, eco1
     - 2ea77cc in the working tree, on rel4's database
     - ECO to GDS, whole ECO sign-off stopped before DRC
     - see record
     - see record
     - see record
     - not run
     - 0
     - not counted
     - `e1 to e6 <eco.rst>`_
   * - e6, eco2, eco3
     - 04c7cb9, on rel4's database
     - ECO to GDS, whole ECO sign-off, record
     - +0.422 (sign-off)
     - 0.000
     - +0.011 (sign-off)
     - not run
     - 0
     - 1.226
     - `e1 to e6 <eco.rst>`_
   * - ci7
     - adb103b
     - CI rehearsal, stopped at synthesis (rehearsal's environment)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - `e1 to e6 <eco.rst>`_
   * - ci8
     - adb103b
     - placement (CI, empty HOME, 760 s)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - this table
   * - rel5
     - d95381d
     - release run stopped: release 1.0's rebuilt check matched 1.1's models
     - not reached
     - not reached
     - not reached
     - not run
     - not reached
     - not counted
     - `rel5 and rel6 <release.rst>`_
   * - rel6
     - da23b42
     - GDS and views of both releases, both whole sign-off runs with --release
     - +0.425 (1.0), +0.422 (1.1) (sign-off)
     - 0.000
     - +0.011, +0.011 (sign-off)
     - not run
     - 0, 0
     - 1.227, 1.226
     - `rel5 and rel6 <release.rst>`_
   * - ci9
     - abb2d79
     - placement (CI, empty HOME, 675 s)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - this table
   * - rb1
     - da23b42, in a worktree at 06c2a1a
     - releases 1.0 and 1.1 to GDS and sign-off, cut off by a machine stop before the own checks
     - +0.425, +0.422 (sign-off)
     - 0.000
     - +0.011, +0.011 (sign-off)
     - not run
     - 0, 0
     - not counted
     - `grade <grade.rst>`_
   * - rb2
     - da23b42, in a worktree at 06c2a1a
     - releases 1.0 and 1.1 to GDS, both whole sign-off runs with --release, own checks, DEF compared
     - +0.425, +0.422 (sign-off)
     - 0.000
     - +0.011, +0.011 (sign-off)
     - not run
     - 0, 0
     - not counted
     - `grade <grade.rst>`_
   * - t1
     - 47e93c6 in the working tree
     - GDS and views; sign-off --only design,sdc,slack,constrained,clocks,electrical,exceptions
     - +0.1905 (sign-off)
     - 0.000
     - +0.038 (sign-off)
     - 134 entries
     - 0
     - not counted
     - `grade <grade.rst>`_
   * - t2, s1
     - 07e0eec, and 06c2a1a after a machine stop, in the working tree
     - GDS and views; whole sign-off stopped during DRC
     - -0.035 (sign-off)
     - -0.035
     - passed (sign-off)
     - 84 entries
     - 0
     - not counted
     - `grade <grade.rst>`_
   * - f1, b0, b1
     - 47e93c6 in the working tree
     - function checks at 6.667 ns; release 1.0's twelve bench runs at 7.5 and 6.667 ns
     -
     -
     -
     -
     -
     -
     - `grade <grade.rst>`_
   * - t3
     - ff0c90e in the working tree
     - GDS and views; sign-off --only slack,electrical
     - +0.266 (sign-off)
     - 0.000
     - -0.036 (sign-off, shift, rst_n)
     - 15 entries
     - 0
     - not counted
     - `grade <grade.rst>`_
   * - t4, s2
     - 4d6547d in the working tree
     - GDS and views; sign-off --only slack,electrical,clocks,sdc,constrained; whole sign-off with --record (s2)
     - +0.280 (sign-off)
     - 0.000
     - +0.087 (sign-off)
     - 80 entries
     - 0
     - 1.229 (sign-off)
     - `grade <grade.rst>`_
   * - ci11
     - cd1eb71
     - placement (CI, only /usr/local/bin, /usr/bin and /bin on PATH, empty HOME, 554 s, beside s2)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - this table
   * - rel7
     - 26170c9
     - release 2.0: GDS, views, whole sign-off with --release beside the locked limits, own checks, release 1.0's bench runs (2,745 s)
     - +0.280 (sign-off)
     - 0.000
     - +0.087 (sign-off)
     - 80 entries
     - 0
     - 1.229
     - `grade <grade.rst>`_
   * - ci12
     - 086d84e
     - placement (CI, only /usr/local/bin, /usr/bin and /bin on PATH, empty HOME, 663 s)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - this table
   * - r20
     - 0ab3326 in the working tree
     - GDS and views (release 2.0 rebuilt, DEF equal to t4's); sign-off --only power
     - +0.310
     - 0.000
     - +0.070
     - 80 entries
     - 0
     - 1.228
     - `recovery <recovery.rst>`_
   * - tree1
     - d5cda12 in the working tree
     - GDS; sign-off --only power,slack,clocks
     - +0.073 (sign-off)
     - 0.000
     - +0.088 (sign-off)
     - 7 entries
     - 0
     - 1.221
     - `recovery <recovery.rst>`_
   * - g1
     - f0f1f8c in the working tree
     - GDS; sign-off --only power
     - +0.149
     - 0.000
     - +0.063
     - 283 entries
     - 0
     - 1.215
     - `recovery <recovery.rst>`_
   * - a1
     - c1cda6d in the working tree
     - GDS, views by the view scripts alone; sign-off --only power,slack,clocks; own checks (views check failed)
     - +0.167 (sign-off)
     - 0.000
     - +0.054 (sign-off)
     - 81 entries
     - 0
     - 1.204
     - `recovery <recovery.rst>`_
   * - w1
     - 28a1910 in the working tree
     - GDS and views; sign-off --only power,slack,clocks,electrical; own checks (views check failed)
     - +0.325 (sign-off)
     - 0.000
     - +0.070 (sign-off)
     - 7 entries
     - 0
     - 1.206
     - `recovery <recovery.rst>`_
   * - w2
     - 28a1910 with a leaf slew aim of 0.15 ns, in a worktree
     - GDS and views; views check (failed)
     - +0.138
     - 0.000
     - +0.080
     - 9 entries
     - 0
     - 1.211
     - `recovery <recovery.rst>`_
   * - rb3
     - 26170c9, in a worktree at ff33882
     - release 2.0 to GDS, whole sign-off with --release, own checks, DEF and GDS digest compared
     - +0.280 (sign-off)
     - 0.000
     - +0.087 (sign-off)
     - 80 entries
     - 0
     - 1.229
     - `recovery <recovery.rst>`_
   * - f21
     - 28a1910 in the working tree
     - function checks (bench, coverage, mutants with the extra bench)
     - -
     - -
     - -
     - -
     - -
     - -
     - `recovery <recovery.rst>`_
   * - ci13
     - 16083a7
     - placement (CI, only /usr/local/bin, /usr/bin and /bin on PATH, empty HOME, 781 s, beside s21)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - this table
   * - w3
     - 16083a7 in the working tree
     - GDS and views (DEF equal to w1's); own checks
     - +0.293
     - 0.000
     - +0.061
     - 7 entries
     - 0
     - 1.206
     - `recovery <recovery.rst>`_
   * - eq21
     - 16083a7 in the working tree
     - equivalence of r20's synthesized netlist with the frozen RTL (not equivalent at a memory's pins)
     - -
     - -
     - -
     - -
     - -
     - -
     - `recovery <recovery.rst>`_
   * - s21
     - 561de8b in the working tree
     - whole sign-off of w3 with --record beside the locked limits (6,619 s): SIGNOFF PASS, 30 passed
     - +0.325 (sign-off)
     - 0.000
     - +0.070 (sign-off)
     - 7 entries
     - 0
     - 1.206 (sign-off)
     - `recovery <recovery.rst>`_
   * - b21
     - 35a1fcb in the working tree
     - release 1.0's twelve bench runs on the frozen RTL (all pass)
     - -
     - -
     - -
     - -
     - -
     - -
     - `recovery <recovery.rst>`_
   * - ci14
     - 9168649
     - placement (CI, only /usr/local/bin, /usr/bin and /bin on PATH, empty HOME, 955 s, beside rel8)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - this table
   * - rel8
     - 35a1fcb
     - release 2.1: GDS, views, whole sign-off with --release beside the locked limits, own checks, release 1.0's bench runs (2,230 s)
     - +0.325 (sign-off)
     - 0.000
     - +0.070 (sign-off)
     - 7 entries
     - 0
     - 1.206
     - `recovery <recovery.rst>`_
   * - ci15
     - 21f04ae
     - placement (CI, only /usr/local/bin, /usr/bin and /bin on PATH, empty HOME, 869 s)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - this table
   * - ci16
     - 866dde2
     - placement (CI, only /usr/local/bin, /usr/bin and /bin on PATH, empty HOME, 867 s)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - this table
   * - ref21
     - 6c6d441 in the working tree
     - GDS (release 2.1 rebuilt, DEF equal to w3)
     - +0.293
     - 0.000
     - +0.061
     - 7 entries
     - 0
     - 1.206
     - `spares <spares.rst>`_
   * - sp1
     - working tree before 4044552
     - GDS, 85 spare clusters; sign-off --only slack, electrical, clocks, constrained, structure (constrained failed)
     - +0.075
     - 0.000
     - +0.083
     - 2 entries
     - 0
     - 1.265
     - `spares <spares.rst>`_
   * - sp2
     - working tree before 4044552
     - GDS, final spare names; spare report (distance failed)
     - +0.075
     - 0.000
     - +0.083
     - 2 entries
     - 0
     - 1.265
     - `spares <spares.rst>`_
   * - sp3
     - working tree before 4044552
     - GDS, 89 clusters with end clusters and the quadrant layout
     - +0.088
     - 0.000
     - +0.081
     - 32 entries
     - 0
     - 1.273
     - `spares <spares.rst>`_
   * - sp4
     - working tree before 46fbc3b
     - GDS, DEF equal to sp3; sign-off --only timing, electrical, structure, crossings (sdc failed)
     - +0.196 (sign-off)
     - 0.000
     - +0.068 (sign-off)
     - 32 entries
     - 0
     - 1.273
     - `spares <spares.rst>`_
   * - sp5
     - working tree before 1798f99
     - GDS; early sign-off
     - +0.234
     - 0.000
     - +0.082
     - 8 entries
     - 0
     - 1.264
     - `spares <spares.rst>`_
   * - sp6
     - 2275a62 in the working tree
     - GDS, views, pictures, own checks (DEF equal to sp5)
     - +0.234
     - 0.000
     - +0.082
     - 8 entries
     - 0
     - 1.264
     - `spares <spares.rst>`_
   * - rb4
     - 35a1fcb, in a worktree at 9235abc
     - release 2.1 to GDS, whole sign-off with --release, own checks, DEF and GDS digest compared (62 min)
     - +0.325 (sign-off)
     - 0.000
     - +0.070 (sign-off)
     - 7 entries
     - 0
     - 1.206
     - `spares <spares.rst>`_
   * - sf1
     - efabeb9 in the working tree
     - spare report on sp6 and on two faulty copies
     - -
     - -
     - -
     - -
     - -
     - -
     - `spares <spares.rst>`_
   * - ci17
     - 888a089
     - placement (CI, only /usr/local/bin, /usr/bin and /bin on PATH, empty HOME, 782 s, beside s22)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - this table
   * - s22
     - 888a089 in the working tree
     - whole sign-off of sp6 with --record beside the locked limits (6,620 s): SIGNOFF PASS, 30 passed
     - +0.259 (sign-off)
     - 0.000
     - +0.060 (sign-off)
     - 8 entries
     - 0
     - 1.264 (sign-off)
     - `spares <spares.rst>`_
   * - rel9
     - 3bbe6e2
     - release 2.2: GDS, views, whole sign-off with --release beside the locked limits, own checks, release 1.0's bench runs (2,098 s)
     - +0.259 (sign-off)
     - 0.000
     - +0.060 (sign-off)
     - 8 entries
     - 0
     - 1.264
     - `spares <spares.rst>`_
   * - ci18
     - 00c0ac4
     - placement (CI, only /usr/local/bin, /usr/bin and /bin on PATH, empty HOME, 761 s)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - this table
   * - base
     - 321459c in the working tree
     - release 2.2 rebuilt to GDS (3 min 58 s); DEF and GDS digest equal rel9's
     - +0.234
     - 0.000
     - +0.082
     - 8 entries
     - 0
     - 1.264
     - `throttle <throttle.rst>`_
   * - k0
     - d6db264 in the working tree
     - own checks on base with the spare report that knows used spares
     - -
     - -
     - -
     - -
     - -
     - -
     - `throttle <throttle.rst>`_
   * - t1
     - 14bcab9 in the working tree
     - release 2.3: mapping onto 15 spares, 31 nets routed in Metal1 to Metal4, every other net held
     - +0.234
     - 0.000
     - +0.082
     - not run
     - 0
     - 1.264
     - `throttle <throttle.rst>`_
   * - q1
     - 14bcab9 in the working tree
     - sign-off of t1 --only layout, timing, structure, rtl, equiv, frozen: frozen and equiv failed
     - +0.259 (sign-off)
     - 0.000
     - +0.060 (sign-off)
     - -
     - 0
     - 1.264 (sign-off)
     - `throttle <throttle.rst>`_
   * - q2
     - c18f610 in the working tree
     - sign-off of t1 --only frozen, equiv, size: passed, 0 cells changed, 31 nets rerouted
     - -
     - -
     - -
     - -
     - -
     - -
     - `throttle <throttle.rst>`_
   * - k1
     - c18f610 in the working tree
     - own checks on t1 with the list of used spares, and its fault runs
     - -
     - -
     - -
     - -
     - -
     - -
     - `throttle <throttle.rst>`_
   * - bd1, bd2
     - 946013f in the working tree
     - release 2.2's bench on the patched RTL (bd1), and the patched bench on release 2.2's RTL (bd2)
     - -
     - -
     - -
     - -
     - -
     - -
     - `throttle <throttle.rst>`_
   * - ci20
     - 946013f
     - placement (CI, empty HOME, 762 s, beside s23)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - this table
   * - s23
     - 145960a in the working tree
     - sign-off of t1 with --record, every check but drc (1,212 s): 30 passed, levels, faults and record not applicable
     - +0.259 (sign-off)
     - 0.000
     - +0.060 (sign-off)
     - -
     - 0
     - 1.264 (sign-off)
     - `throttle <throttle.rst>`_
   * - t1b
     - 6961b81 in the working tree
     - the change rebuilt from an empty change folder after base: DEF sha256 equal to t1's, Liberty, abstract and list of used spares equal to the committed ones (at b19c65e it stopped at the timing stamp)
     - +0.234
     - 0.000
     - +0.082
     - not run
     - 0
     - 1.264
     - `throttle <throttle.rst>`_
   * - ci21
     - 6961b81
     - placement (CI, empty HOME, 863 s, beside rel10 and d23)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - this table
   * - t1c
     - 6961b81 in the working tree
     - base and the change rebuilt for d23: DEF sha256 equal to t1's, Liberty and abstract equal to the committed ones
     - +0.234
     - 0.000
     - +0.082
     - not run
     - 0
     - 1.264
     - `throttle <throttle.rst>`_
   * - d23
     - 6961b81 in the working tree
     - sign-off of t1c --only drc, with the kit's extra rules (3,329 s): 862 rules, 0 markers
     - -
     - -
     - -
     - -
     - 0 (sign-off, extra rules)
     - -
     - `throttle <throttle.rst>`_
   * - rel10
     - 6961b81
     - release run of releases 2.2 and 2.3: both SIGNOFF PASS, own check spares_used_list failed on the list's header (the run's name), so no release
     - +0.259 (sign-off)
     - 0.000
     - +0.060 (sign-off)
     - -
     - 0
     - 1.264 (sign-off)
     - `throttle <throttle.rst>`_
   * - t2
     - 3a3b31a in the working tree
     - the change rebuilt as THROTTLE_RUN=t2: DEF sha256 and Liberty equal to t1's, list of used spares written again with a header that names no run
     - +0.234
     - 0.000
     - +0.082
     - not run
     - 0
     - 1.264
     - `throttle <throttle.rst>`_
   * - ci22
     - 3a3b31a
     - placement (CI, empty HOME, 565 s, beside rel11 and d23)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - this table
   * - rel11
     - 3a3b31a
     - release run of releases 2.2 and 2.3 (47 min): both SIGNOFF PASS, every goal met, every own check passed; release 2.3 named
     - +0.259 (sign-off)
     - 0.000
     - +0.060 (sign-off)
     - -
     - 0
     - 1.264 (sign-off)
     - `throttle <throttle.rst>`_
   * - st1, cs1
     - 0c47c8e in the working tree
     - the metal-only flow's start check, which stopped on release 3.0's missing digests (st1), and its copy of the sources (cs1)
     - -
     - -
     - -
     - -
     - -
     - -
     - `fold <fold.rst>`_
   * - z4a, z4b, z4c
     - d9930cd in the working tree
     - release 1.0's runs on the held bench, all passed (z4a), and on older benches, where backpressure failed on STATUS bit 2 alone (release 2.2's bench, z4b, and release 1.0's, z4c)
     - -
     - -
     - -
     - -
     - -
     - -
     - `fold <fold.rst>`_
   * - z4d, z4e
     - 55b88a8 in the working tree
     - make bench-1-0, passed with backpressure differing in bit 2 alone on release 2.2's bench (z4d), and make bench-1-0-fault, where the check failed as it must (z4e)
     - -
     - -
     - -
     - -
     - -
     - -
     - `fold <fold.rst>`_
   * - f1, m1
     - 55b88a8 in the working tree
     - function checks on the folded RTL with mutants at 96.7% and 90% and coverage at 99.6% and 99.2% (f1), and the cases, GDS digest test and sweep, passed (m1)
     - -
     - -
     - -
     - -
     - -
     - -
     - `fold <fold.rst>`_
   * - r23p
     - 3a3b31a, in a detached worktree
     - releases 2.2 and 2.3 rebuilt (``make throttle``, 3 min 34 s): release 2.2's DEF sha256 and GDS digest equal rel9's, the change's DEF sha256 t1's; both layouts' digests are runs/release_2_3.*; area report by unit and class
     - +0.234
     - 0.000
     - +0.082
     - 8 entries
     - 0
     - 1.2645 (area report; 0.3608 of decap)
     - `area <area.rst>`_
   * - s1
     - b7a9e14's spare scripts in the working tree, outline set by hand
     - GDS and pictures; spare report
     - +0.335
     - 0.000
     - +0.074
     - 22 entries
     - 0
     - 1.265
     - `spares_3_0 <spares_3_0.rst>`_
   * - s1b
     - s1 with the band's rows 228 um apart, in the working tree
     - global placement; spare report on the grid points
     - -
     - -
     - -
     - -
     - -
     - -
     - `spares_3_0 <spares_3_0.rst>`_
   * - s1c
     - s1 with d9930cd's spare scripts and constraints (one gate a cluster)
     - timing ECO stage
     - +0.242
     - 0.000
     - +0.076
     - 31 entries
     - 0
     - 1.270
     - `spares_3_0 <spares_3_0.rst>`_
   * - s2
     - 0a28e3f's flow files on bc2f071 in the working tree
     - GDS and pictures; spare report, clock tree and scan shift checks
     - +0.191
     - 0.000
     - +0.081
     - 93 entries
     - 0
     - 1.262
     - `spares_3_0 <spares_3_0.rst>`_
   * - s2c
     - s2 with d9930cd's spare scripts and constraints (one gate a cluster)
     - timing ECO stage
     - +0.350
     - 0.000
     - +0.080
     - 64 entries
     - 0
     - 1.263
     - `spares_3_0 <spares_3_0.rst>`_
   * - s3
     - 0a28e3f in the working tree
     - GDS, pictures and area report (DEF equal to s2); make flow-ci passed
     - +0.191
     - 0.000
     - +0.081
     - 93 entries
     - 0
     - 1.2619 (area report)
     - `spares_3_0 <spares_3_0.rst>`_
   * - sf2, sf3
     - 0a28e3f in the working tree
     - spare report on s2 and on faulty and changed copies
     - -
     - -
     - -
     - -
     - -
     - -
     - `spares_3_0 <spares_3_0.rst>`_
   * - rr23
     - 3a3b31a, in a worktree at 52c4a58
     - ``make release-2-3``: releases 2.2 and 2.3 to GDS, views, both whole sign-off runs with --release (lock not compared in the worktree), own checks, release 1.0's bench runs, both DEFs and both GDS digests compared and equal (47 min 51 s)
     - +0.259 (sign-off)
     - 0.000
     - +0.060 (sign-off)
     - -
     - 0
     - 1.264 (sign-off)
     - `release 2.3 rebuilt <release_2_3_rebuild.rst>`_
   * - ar1
     - e836f01
     - GDS and pictures in the smaller outline, region density 55%; ``--only`` of twelve layout and timing groups passed (setup +0.446 ns, hold +0.084 ns)
     - +0.350
     - 0.000
     - +0.080
     - 64 entries
     - 0
     - 1.2632 (area report)
     - `area <area.rst>`_
   * - ar2
     - e836f01 with region density 50%
     - global route
     - +0.433
     - 0.000
     - +0.055
     - 187 entries
     - -
     - -
     - `area <area.rst>`_
   * - ar3
     - e836f01 with region density 60%
     - global route
     - +0.235
     - 0.000
     - +0.054
     - 212 entries
     - -
     - -
     - `area <area.rst>`_
   * - b1
     - 3051af4
     - GDS, views (committed), pictures, own checks (all passed but the utilization check, then still at release 1.0's 52%, mended in 231006b)
     - +0.191
     - 0.000
     - +0.081
     - 93 entries
     - 0
     - 1.2619 (area report)
     - `area <area.rst>`_
   * - z1f, z1u
     - 2f44e21 and 231006b
     - the floorplan check on release 2.3's routed layout of r23p (2 failures: die 3,196,372 um2, utilization 56.9%) and the utilization check on its floorplan (51.76% against 61.3%), both failing as they must
     - -
     - -
     - -
     - -
     - -
     - -
     - `area <area.rst>`_
   * - sb1
     - 3051af4
     - whole sign-off on b1 with the kit's extra DRC rules, beside the locked limits: ``SIGNOFF PASS snowcap_ctr: 31 passed`` (54 min)
     - +0.210 (sign-off)
     - 0.000
     - +0.087 (sign-off)
     - 93 entries
     - 0
     - 1.2619 (sign-off)
     - `area <area.rst>`_
   * - rec1a, rec1b
     - 3051af4 to 88848e3
     - ``--record`` of the sign-off figures on b1, committed in 88848e3
     - +0.210 (sign-off)
     - 0.000
     - +0.087 (sign-off)
     - -
     - -
     - 1.2619 (sign-off)
     - `area <area.rst>`_
   * - ci23
     - 458dbd1
     - ``.ci/run`` on a clean clone with an empty HOME: passed in 530 s
     - -
     - -
     - -
     - -
     - -
     - -
     - `area <area.rst>`_
   * - rel12
     - 88848e3
     - release 3.0: GDS, views, whole sign-off with --release beside the locked limits (``SIGNOFF PASS snowcap_ctr: 31 passed``), own checks, floorplan check, earlier releases' bench runs; DEF equal to b1 (1,537 s)
     - +0.210 (sign-off)
     - 0.000
     - +0.087 (sign-off)
     - 93 entries
     - 0
     - 1.2619 (sign-off)
     - `area <area.rst>`_
   * - st2
     - a553337
     - the metal-only flow's start check on b1's layout against release 3.0's committed digests: passed
     - -
     - -
     - -
     - -
     - -
     - -
     - `area <area.rst>`_
   * - ci24
     - a58be45
     - ``.ci/run`` on a clean clone with an empty HOME: passed in 523 s
     - -
     - -
     - -
     - -
     - -
     - -
     - `area <area.rst>`_
   * - ci25
     - e995fe1
     - ``.ci/run`` on a clean clone with an empty HOME: passed in 565 s
     - -
     - -
     - -
     - -
     - -
     - -
     - `area <area.rst>`_
   * - bench1
     - 4bfae74
     - sign-off's design and bench on the repaired RTL, release 3.0's twelve runs and the entry-window bench: all pass, 75.0 Msym/s
     - -
     - -
     - -
     - -
     - -
     - -
     - `release 3.1 <release_3_1.rst>`_
   * - tb1
     - 2743464 and 4bfae74
     - the new runs output_spacing, port2_window and seed_ack: each fails on release 3.0's RTL and passes on the repaired RTL, in the simulator and in Verilator
     - -
     - -
     - -
     - -
     - -
     - -
     - `release 3.1 <release_3_1.rst>`_
   * - ack1
     - 4bfae74
     - a directed phase sweep of descriptor accesses at the full rate, 26,112 trials at 7.5 ns and 36,096 at 6.667 ns, bench not committed: worst acknowledge 16.998 and 15.998 reg_clk cycles against the derived 17 and 16
     - -
     - -
     - -
     - -
     - -
     - -
     - `release 3.1 <release_3_1.rst>`_
   * - fx1
     - 4bfae74 with the first scan_en constraints
     - routed, timing ECO, GDS
     - +0.305
     - 0.000
     - +0.084
     - 16 entries
     - 0
     - 1.2774
     - `release 3.1 <release_3_1.rst>`_
   * - fx1t
     - 2c2e086 on fx1
     - sign-off's timing groups: the timer stopped with signal 11 on false paths through the net scan_en
     - -
     - -
     - -
     - -
     - -
     - -
     - `release 3.1 <release_3_1.rst>`_
   * - fx1u
     - ea69936 on fx1
     - sign-off's timing groups: constrained and exceptions fail on the pairings of one clock's scan_en budget with the other clock's registers
     - +0.363 (sign-off)
     - 0.000
     - +0.089 (sign-off)
     - -
     - -
     - -
     - `release 3.1 <release_3_1.rst>`_
   * - fx2
     - ea69936
     - routed; the timing ECO stage stopped with DPL-0036 on an inverter among decap cells
     - -
     - -
     - -
     - -
     - -
     - -
     - `release 3.1 <release_3_1.rst>`_
   * - fx1v
     - 31c5b32 on fx1
     - sign-off's timing groups with scan_en timed on clk and reg_clk in phase: all pass, shift setup +11.77 ns
     - +0.363 (sign-off)
     - 0.000
     - +0.089 (sign-off)
     - -
     - -
     - -
     - `release 3.1 <release_3_1.rst>`_
   * - fx3
     - 31c5b32
     - routed, timing ECO with decap taken out beside the resized cell, GDS: release 3.1's layout
     - +0.227
     - 0.000
     - +0.085
     - 27 entries
     - 0
     - 1.2789
     - `release 3.1 <release_3_1.rst>`_
   * - fs1
     - f43a4f7 on fx3
     - ``make signoff`` outside a release, with the kit's extra DRC rules: ``SIGNOFF PASS snowcap_ctr: 31 passed``; own checks acquisition gating and views shift constraints failed
     - +0.188 (sign-off)
     - 0.000
     - +0.095 (sign-off)
     - 27 entries
     - 0
     - 1.2789 (sign-off)
     - `release 3.1 <release_3_1.rst>`_
   * - rec2a, rec2b
     - 57546c4 on fx3
     - ``--record`` of the sign-off figures, committed in 443f276
     - +0.188 (sign-off)
     - 0.000
     - +0.095 (sign-off)
     - -
     - -
     - 1.2789 (sign-off)
     - `release 3.1 <release_3_1.rst>`_
   * - ci26
     - 57546c4
     - ``.ci/run`` on a clean clone with an empty HOME: passed in 689 s
     - -
     - -
     - -
     - -
     - -
     - -
     - `release 3.1 <release_3_1.rst>`_
   * - rel13
     - 443f276
     - release run: GDS, views, whole sign-off with --release (``SIGNOFF PASS snowcap_ctr: 31 passed``), DEF equal to fx3; failed two own checks (acquisition gating, views shift constraints), mended in ea6cfe8
     - +0.188 (sign-off)
     - 0.000
     - +0.095 (sign-off)
     - 27 entries
     - 0
     - 1.2789 (sign-off)
     - `release 3.1 <release_3_1.rst>`_
   * - st3, st3f
     - ea6cfe8 with release 3.1's digests
     - the metal-only flow's start check on fx3's layout: passed against release 3.1's digests (st3), failed against release 3.0's (st3f)
     - -
     - -
     - -
     - -
     - -
     - -
     - `release 3.1 <release_3_1.rst>`_
   * - ci27
     - ea6cfe8
     - ``.ci/run`` on a clean clone with an empty HOME: passed in 537 s
     - -
     - -
     - -
     - -
     - -
     - -
     - `release 3.1 <release_3_1.rst>`_
   * - rel14
     - ea6cfe8
     - release 3.1: GDS, views, whole sign-off with --release beside the locked limits (``SIGNOFF PASS snowcap_ctr: 31 passed``), own checks, floorplan check, earlier releases' bench runs; DEF equal to fx3 (43 min)
     - +0.188 (sign-off)
     - 0.000
     - +0.095 (sign-off)
     - 27 entries
     - 0
     - 1.2789 (sign-off)
     - `release 3.1 <release_3_1.rst>`_
   * - ci28
     - fcedc1a
     - ``.ci/run`` on a clean clone with an empty HOME: passed in 517 s
     - -
     - -
     - -
     - -
     - -
     - -
     - `release 3.1 <release_3_1.rst>`_
