=========================
Snowcap-CTR design review
=========================

The plan was reviewed against the requirements before design work started, and
the revised plan was reviewed a second time. Findings R1 to R9 come from the
first review and S1 to S5 from the second. Findings T1 to T6 come from a review
of the first routed layout, its run records and the testbench, and the work
that followed them. Each row gives the failing case that
the reviewers worked through, its severity, the fix now in the specification,
and the bench run, assertion or report that covers it. Bench runs are named by
their test name.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A slot reads five consecutive samples, so a history of six left no room
       for drift. At 200 ppm over 2,048 symbols the base point moves 0.82
       samples, and the mid-symbol interpolant then needed a sample that had
       already left the history. The plan also allowed the last symbol to fall
       in the guard time while claiming a symbol for every active slot.
     - Eight samples of history for each carrier, the base point set to the
       centre at each burst start, and one symbol for each active slot.
     - ``drift_pos``, ``drift_neg``
   * - R2
     - serious
     - The throughput figure counted delivered symbols. Preamble and guard
       slots deliver none, so a correct design would read 64.6 to 66.4 Msym/s
       against 66.5.
     - The figure counts accepted input symbols per microsecond with
       ``in_ready`` high over the whole window. Delivered data symbols are
       checked against the descriptors separately.
     - ``workload``
   * - R3
     - serious
     - Burst control, acquisition and the register port wrote one field group
       as separate clients. Acquisition read the symbol count in cycle A and
       wrote its sums back in cycle A+16, undoing the write of burst control
       in cycle A+4, so the count stood still through the preamble.
     - One read-modify-write on port 2 in each slot, which merges all clients
       of the control group.
     - ``workload``, ``regs``, loop-bound assertion, one-writer assertion
   * - R4
     - serious
     - A host write of the NCO phase in cycle t+7 was acknowledged and then
       overwritten by the carrier loop writing back a read taken in cycle t.
     - The timing and carrier groups are read only for the host, which sets
       phase and frequency by posting a seed.
     - ``regs``
   * - R5
     - serious
     - A core reset 10 ns after the core raised its acknowledge cleared the
       read data, and ``reg_ack`` still rose 15 ns into the reset with the
       cleared value. A register-port reset cleared the address and data while
       the core still saw the request, so the core could make a write of zeros.
     - Only handshake and state flops are reset. The address, write flag,
       write data and read data holding registers keep their values, and the
       window in which a finished access can still be acknowledged after a
       core reset is specified.
     - ``core_reset``, ``reg_reset``
   * - R6
     - serious
     - After a core reset in mid-traffic the channelizer carries on with its
       sequence, so the first sample accepted may carry tag 7. It landed in the
       state of carrier 0 and rotated all carriers for good.
     - The round robin aligns to the tag of the first sample after each core
       reset and then assigns by position. A tag that differs sets a sticky
       status bit.
     - ``core_reset``, ``tags``
   * - R7
     - serious
     - A cell estimate of 0.55 mm2 could not hold the register file (about
       4,300 flops and 8,200 cells) and the sample histories, which alone take
       about 0.5 mm2. The outline would have started near 65% utilization.
     - An estimate of about 0.8 mm2 of cells with scan-flop area, a core of
       about 3,160 um by 790 um with a band of about 510 um, and a
       register-file region sized from its own count. The outline is fixed at
       RTL freeze from the measured area.
     - First synthesis count and the floorplan check. The measured cells
       take 1.11 mm2 with scan-flop area (48,491 cells at ten carriers), so
       the estimate was still low and the outline follows the measurement.
   * - R8
     - minor
     - The seed had no deadline. With the derotated interpolant taken to
       acquisition over two long hops, the seed arrived one symbol late.
     - The seed must be in place by the carrier loop read of the first data
       symbol. Acquisition converts the raw on-time interpolant one cycle
       ahead of tracking and is placed beside the converter.
     - Seed-deadline assertion, ``workload``
   * - R9
     - minor
     - A descriptor written as two 32-bit transfers about 200 ns apart could be
       fetched between them, so a burst started with the new start round and
       the old count.
     - The low half is held in a register and the whole word is written with
       the high half.
     - ``regs``
   * - S1
     - serious
     - Register access to carrier state rode on the port-2 update of a slot.
       With no samples or a full queue no slot comes, so the access hung and
       blocked the only register port.
     - A register access to an entry gets a separate two-cycle port-2 update
       in a free window, which comes at least once a round at full rate and at
       once when samples stop.
     - ``regs``
   * - S2
     - serious
     - Nothing defined which sample starts a burst.
     - An ``in_frame`` input marks the first sample of a TDMA frame, the
       descriptor gives the start as a round number within the frame, and no
       burst starts before the first frame start after a core reset.
     - ``frame``
   * - S3
     - serious
     - After a reset of one side, the acknowledge of an old access could be
       taken for that of a new one.
     - The core abandons a waiting access when the request falls. After either
       reset the register port raises no request until it has seen the
       synchronized core idle level.
     - ``reg_reset``, ``core_reset``
   * - S4
     - serious
     - An asynchronous core reset could corrupt stored descriptors, because the
       macro enables cleared at different times inside the setup window.
     - The core reset asserts synchronously, and the memory enables are
       blocked one cycle before the core flops clear.
     - ``core_reset`` (descriptors stored before the reset are fetched after
       it). Simulation does not show the setup window itself.
   * - S5
     - serious
     - A host seed written as separate phase and frequency values was not
       atomic. It could be lost, or mixed with the seed of acquisition.
     - Staging registers, and one port-2 update that posts phase, frequency
       and a sequence value chosen by the hardware. The later post wins whole.
     - ``regs``, ``seed_race``, one-writer assertion.
   * - T1
     - moderate
     - The static IR drop of 0.09% was computed with every TopMetal1 pin as a
       source. Inside the chip the block is fed only where the chip's
       TopMetal2 straps cross its TopMetal1 stripes, so the figure said little
       about the block in place.
     - The specification requires chip straps of 10 um every 180 um per net
       at stated offsets, and sign-off feeds the grid at exactly those 465
       crossings. The drop stays under 0.1% on each rail, memories included,
       so the block's grid is unchanged.
     - Runs ir1 and rel4 (``ir``)
   * - T2
     - moderate
     - The clock check read 0.443 ns of insertion spread against 0.149 ns of
       sign-off skew. Most of it was the 5% derates, applied early to the
       earliest sink and late to the latest. Without derates the tree spread
       by 0.197 ns, with one memory clock pin 45 ps ahead of every register on
       a leaf buffer of its own.
     - The check reports registers and memories apart, without derates. The
       tree's leaves aim at 100 ps of slew, which removed the memory outlier
       and took 0.5 ns off the insertion delay.
     - Run clock1, rel4 (``clocks``) and the clock check
   * - T3
     - moderate
     - The block had no decoupling capacitance, because decap cells laid
       after routing break Metal1 spacing (M1.b).
     - About 1 nF of decap cells is placed before detailed routing, and any
       decap cell that the repairs lay after routing is taken out for plain
       fill.
     - Runs dcap and rel4 (``drc``, ``routing``)
   * - T4
     - serious
     - A host seed post landing in the cycle of acquisition's own post was
       designed for but reached by no run.
     - None needed. The host post wins whole, as specified.
     - ``seed_race`` (10 of 10 trials reach the cycle)
   * - T5
     - serious
     - A host descriptor write landing between a fetch's read and its
       write-back was designed for but reached by no run.
     - None needed. The write waits for the write-back, as specified.
     - ``desc_race`` (6 of 8 trials reach the window)
   * - T6
     - serious
     - Burst control reads an idle carrier's descriptor row in every slot, and
       the memory stayed busy to the register port for three cycles after each
       read. With every carrier idle at full rate, a host descriptor access
       waited until the stream stopped (821 ``reg_clk`` cycles in the run).
     - Only a register write to the row between the fetch's read and its
       write-back waits. Other accesses take the cycles the fetch leaves free.
     - ``desc_idle`` (every access within 12 ``reg_clk`` cycles)

The first review also checked the following and found them sound: the 20-cycle
loop budget, the SRAM read path into a register beside the macro, the
preamble memory map at 10 to 12 carriers, the queue bandwidth over two
single-port memories, the port budgets, the macro strips and pin counts per
edge, wire delay along the die and static IR drop with TopMetal1 straps. The
converter needs a second copy of the reciprocal table in its fine stage to
accept one conversion a cycle, and the specification states it.


Release 1.1 plan
----------------

The plan for release 1.1, in which the host clears result rows, was reviewed
against the requirements, the plan and the released Snowcap-CTR interface and
Snowcap-CTR specification, for faults in ordinary operation, at resets and limits, and against the
timing and ECO budgets. Findings U1 to U5 come from that review. The bench
runs named here are those of the patched testbench (``eco/`` at da23b42), and the checks
are those of the ECO's sign-off configuration. Each entry under Covered by names
the run that covered it: eco2 is the whole sign-off of the ECO configuration on
the ECO layout of run e6 (runs/eco.rst), and rel6 the release run.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - U1
     - serious
     - A host polled row r by a low-half read and then a high-half read, about
       250 ns apart. It read the cleared low half (0), a record was then
       written, and the high half read valid. The host took the new high half
       with the zero low half as the record and cleared the row, so the real
       low half was lost. Under continuous polling about half the records
       would be torn this way.
     - The host polls the high half alone and reads the low half only after
       it has seen bit 31 set. The interface gives the procedure and a row
       for the torn pair in its table of requests that meet.
     - ``result_poll`` (111 records polled high half first and checked
       against the model; six low-then-high read pairs placed around record
       writes, 4 of them torn, and the run fails if none is) and
       ``result_clear`` (a clear and then a new record, after which the row
       reads valid; eight clears racing their row's record, the later one
       standing), both passing in eco2 and rel6
   * - U2
     - serious
     - Rows 0x20 to 0x24 of carrier 2 had ended their bursts, 0x24 still
       unread. A core reset set the ring index to 0 while the memories kept
       their contents. The host restarted polling at 0x20 and found 0x24 valid
       before its new burst had started, and took the old record for the new
       one. Rows written in the last two rounds before a reset were also left
       undefined.
     - After every core reset, as after power-up, the host clears the result
       rows of the rings in use before samples resume, and the valid rule
       holds from that clear.
     - ``reset_clear`` (a core reset in mid-traffic, then the host's clear,
       every carrier's newest old row reading 0 and the 13 records after the
       reset polled and checked against the model), passing in eco2 and rel6;
       with the re-clear taken out of its case the poller reported the stale
       rows
   * - U3
     - serious
     - A register access to a memory granted in the cycle between the rise of
       the memory block signal and the assertion of the core reset is not
       made, because the macro enables are held off. For a memory write the
       acknowledge flop is still set on the reset's edge and cleared a
       reset-tree delay later. In the netlist that pulse can reach
       ``reg_ack``, so a ``DESC`` high-half write or a clear would be
       acknowledged without being made. Release 1.0 has the hazard for
       ``DESC`` high-half writes.
     - The register port's memory grant is gated by the block signal, so the
       access is made after the reset ends and is then acknowledged.
     - ``grant_block`` (20 accesses held across a core reset, 4 with their
       grant in the block cycle, each made and read back after the reset and
       acknowledged only after it), with the assertion ``grant_blocked``;
       ``make eco-grant-1-0`` runs it on release 1.0's RTL with the assertion
       alone, where it fails on the assertion, as ``make test`` requires
   * - U4
     - minor
     - Decoding the clear from ``access_address[0]`` would add a load to the
       start of release 1.0's worst setup path (+0.425 ns in run rel4, from
       ``access_address[0]`` to the core read data).
     - The clear uses the memory-write term widened to the whole memory
       window, and the zero data is applied at the result memory's data
       multiplexer in the top level.
     - sign-off timing of the ECO layout (run e6): setup +0.422 ns against
       +0.425 ns in rel4, worst now from ``core_state[1]`` to the core read
       data; the path from ``access_address[0]`` has +0.647 ns
   * - U5
     - minor
     - A control flop copied in from the new netlist would be a clock-tree
       sink that the frozen tree lacks and a flop on no scan chain, which
       breaks full scan and the chain check.
     - The ECO adds no flop.
     - the patch stops if the new netlist has a register that the layout
       lacks; the frozen check of the clock tree passes in e6 and eco2, and the
       scan shift check passes through all eight chains of the ECO netlist in
       rel6

The review also checked the following and found them sound: a clear never
shares a cycle with a record write, because the register port waits while
burst control writes the result memory; a row gets a new record only after
its carrier's ring of 16 has come round; one register access is in flight at a
time across both resets; rows above the rings clear harmlessly; the result
memory's enable and write inputs already take the register port's write, so
hold into the macro is unchanged; and the change adds no clock-domain
crossing.


Release 2.0 plan
----------------

The plan for release 2.0, which closes the block at 150 MHz (6.667 ns) as a new
base layout of release 1.1's function, was reviewed against the requirements and
the plan, for faults in ordinary operation at the new clock, at resets, scan and
the loop bound, and against the stage, port, power and area budgets. Findings
V1 to V4 come from that review. The runs named under Covered by are recorded in
runs/grade.rst: t1 and t2 are the first layouts at 6.667 ns, t4 the layout of
the release, f1 the function checks at 6.667 ns, b0 and b1 release 1.0's twelve
bench runs on this RTL at 7.5 ns and at 6.667 ns, s2 the whole sign-off of t4,
and rel7 the release run.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - serious as raised, not a fault
     - Counting the clock tree's 2.1 ns of insertion delay into the decoder
       outputs' 3.4 ns budget leaves 0.36 ns at 6.667 ns for the output
       buffer and route, so ``out_data`` would miss.
     - None needed. The port budgets count from the mean clock arrival at the
       port registers, and the specification says so.
     - sign-off's ``slack``, ``sdc`` and ``clocks`` checks on the 2.0 layout
       (s2); the outputs' worst setup slack is +1.855 ns (``out_data[6]``,
       func, slow corner, in the flow's timing of t4 on the corner
       parasitics), and +2.023 ns (``out_valid``) at sign-off on t1
   * - V2
     - minor
     - The triage quoted release 1.0's layout, but release 2.0's RTL is
       release 1.1's, whose ECO added the gated grant and the result memory's
       zero data in the same register-port class.
     - The first placement of the 2.0 RTL at 6.667 ns decides, and each RTL
       change needs a reason from its report.
     - the placed and globally routed reports of t1 and t2 by class: after
       repair at placement, t2's database timed again has 10 endpoints below
       0 ns, all read data from a memory's read register into
       ``core_read_data`` (worst -0.370 ns); after the tree and repair none is
       below 0.333 ns at global route, and sign-off's worst is the same class
       at +0.19 ns, so no RTL change was made. The one miss at sign-off on t2
       (-0.035 ns, same class) came from the flow's parasitics, not the RTL,
       and was closed in the flow (t4: +0.280 ns, s2)
   * - V3
     - minor
     - The crossing takes 4.9 to 6.0 core cycles at 6.667 ns, and one added
       core cycle would make about one access in three miss a ``reg_clk``
       edge, 20 ns more at the host.
     - A new register-port cycle is the last resort, within the interface's
       access latency. No register-port cycle was added.
     - the race runs and ``desc_idle`` on the unchanged RTL at 7.5 ns (b0)
       and 6.667 ns (b1, f1): ``seed_race`` 10 of 10 hits at both,
       ``desc_race`` 6 of 8 and then 3 of 8, ``result_poll`` 4 of 6 torn
       pairs and ``grant_block`` 4 of 20 at both; the worst ``DESC``
       acknowledge in ``desc_idle`` falls from 8.5 to 7.5 ``reg_clk``
       cycles, against the bound of 12
   * - V4
     - minor
     - A throughput goal of 74.8 Msym/s would accept a bench clock of
       6.684 ns, so only the period goal held the grade.
     - The throughput goal is the full rate at 6.667 ns, at least
       74.99 Msym/s.
     - the workload run at 6.667 ns: 75.0 Msym/s over 2,335 data symbols
       delivered bit-exact (f1, s2)

The review also checked the following and found them sound: the stage budget
of about 5.35 ns with the data-path derate, the memory read into its register
with about 0.5 ns of margin, the register-port outputs against 11 ns, static IR
drop at about 0.15% with power scaled by 150/133, and the loop bound, which is
counted in cycles and does not change with the clock.


Release 2.1 plan
----------------

The plan for release 2.1, which brings the 150 MHz grade within release 1.1's
power budget of 88.9 mW at the workload, was reviewed against the requirements,
the plan, release 2.0's RTL and records and its power table, for faults in
ordinary operation, at resets, scan and mode changes, and against the power,
timing and clock budgets. Findings W1 to W4 come from that review. The runs
named under Covered by are recorded in runs/recovery.rst: r20 is release 2.0's
layout rebuilt, tree1 that layout with the new slew aim, g1, a1 and w1 the
layouts after each group of RTL changes, f21 the function checks of the frozen
RTL, and ag1 the acquisition check on release 2.0's RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - W1
     - serious
     - Port 2 wrote the acquisition's seven fields back in every slot,
       carrying port 1's read of them through a slot that does not acquire.
       Gated by the acquiring slot, the last stage would keep carrier 3's last
       preamble symbol, and carrier 4's next data slot would write carrier 3's
       seed and sequence into carrier 4's entry. A stage's acquiring bit that
       opens the next stage's gate could only ever be loaded with 1.
     - The seven fields form a fourth field group with its own gate per
       entry, written only in the write-back of an acquiring slot and by the
       host's seed post. The acquiring flag travels in an ungated pipeline
       beside the slot position and opens the stage gates. The result record
       takes its seed phase from the register file, since the acquisition's
       outputs now hold another slot's values.
     - the twelve bench runs at 6.667 ns on the frozen RTL, every burst after
       the first preamble compared bit-exact (f21); the register-file gating
       check with 40 gates in four groups (w1); the acquisition check, failing
       on release 2.0's RTL (ag1) and passing on the frozen RTL (w1)
   * - W2
     - serious
     - Cloning gates at the fanout limit of 8 would turn 74 gates into about
       1,100, about 3 mW of gate clock pins, and would break the one gate per
       register-file group and entry that the gating check holds.
     - No gate is cloned. The tree's leaves aim at the clock pins' limit
       again, without the 100 ps aim of release 1.0's closure.
     - tree1 against r20 at sign-off: clock trees 17.12 to 15.33 mW, 4,520 to
       4,165 buffers and inverters, latency 2.223 to 2.649 ns, skew 0.169 to
       0.191 ns, port skew 0.074 to 0.082 ns, clock slew 67 to 107 ps, setup
       +0.280 to +0.073 ns, hold +0.087 to +0.088 ns; w1: 127 gates, 40 of
       them in the register file
   * - W3
     - serious
     - The levers as first written came to about 7.5 mW against the 9.5 mW
       needed.
     - Each lever was derived at the workload's duty. The added lever, read
       registers trimmed to the fields used, gave nothing: synthesis already
       builds only 103, 221 and 321 read bits on ports 0 to 2, and a read type
       per port gave the same flops and 130 more cells. The slot stages that
       loaded in every cycle, the derotator's multiply inputs and the
       converter's stages were gated instead, by the slot position and a valid
       bit that the RTL already carries.
     - sign-off's power at each step: r20 98.42 mW, tree1 96.56, g1 89.53,
       a1 79.66, w1 72.54 mW, against the goal of 88.9 mW
   * - W4
     - serious
     - With only the register file's hierarchy kept, a table by unit would put
       all combinational logic in the top level, so no change to the
       converter's or the Farrow interpolator's logic could show a gain.
     - The flow's estimate counts each combinational cell to the units of the
       registers, memories, gates and outputs that it feeds, and was compared
       with sign-off's per-instance table of release 2.0 class by class.
     - r20 (estimate runs pw1 and pw2 against sign-off's r20power, in
       runs/power.rst): logic 23.11 against 22.98 mW, clock tree 16.95 against
       16.66 mW, memories equal; flip-flops 39.19 against 57.07 mW, since the
       estimate counts the flip-flops' unconditioned internal power only where
       no state group applies

Release 2.2 plan
----------------

The plan for release 2.2, which adds spare cells for metal-only changes to a new
base layout of release 2.1's frozen RTL, was reviewed against the requirements,
the plan, release 2.1's flow scripts and records and the sign-off command's notes,
for faults in ordinary operation, at resets, scan and mode changes, and against the
power, timing and placement budgets. Findings X1 to X5 come from that review. The
runs named under Covered by are recorded in runs/spares.rst: sp1 is the first
layout with spares, sp2 the same with the final names, sp3 the grid with end
clusters and quadrant layout, sp6 the layout of release 2.2, s22 its whole
sign-off and rel9 the release run.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - X1
     - serious
     - The chains are stitched between the two global placements of the
       global placement stage. Spares made after that stage would be on no
       chain: about 264 scan flops outside the chains, which the floorplan
       check and full scan both fail.
     - The clusters are made in the global placement stage after the first
       global placement and before the stitch, held at their grid points
       through the timing-driven placement and released to detailed
       placement. No chain starts or ends on a spare flop, which the
       functional mode does not clock.
     - floorplan check on sp6 (8 chains hold all 12,303 flops) and the scan
       shift check through all eight chains of the routed netlist (s22 and
       rel9, 1,745 flops on each core chain)
   * - X2
     - serious
     - Tying every spare input also ties the spare flops' scan enable and
       reset, so a spare flop loads its tied data while shifting, and nothing
       upstream of it reaches ``scan_out``.
     - Each spare flop takes ``scan_en`` and the core domain's synchronized
       reset, and only its data input and the gate's enable are tied. The
       spare report checks these connections rather than unloaded outputs for
       flops and gates.
     - scan shift check (s22, rel9); spare report ``spares_flops`` on sp6:
       356 flops with scan enable, core reset and their own gate's clock
   * - X3
     - serious
     - One tie cell of each polarity per cluster would hold 25 to 55 inputs,
       over the library's fanout limit of 8. Do-not-touch ties would stay so
       and fail the electrical check, and free ties would be split into about
       3,900 cells.
     - Six tie-low and two tie-high cells per cluster, none holding more than
       8 inputs, do-not-touch with their nets and counted in the spares' area.
     - sign-off's ``electrical`` on sp4 and s22; spare report ``spares_ties``
       on sp6: 712 ties, at most 8 inputs each
   * - X4
     - serious
     - The register file's region fences out every cell outside its group, so
       clusters on the grid inside it would move to its edges, leaving about
       1.2 mm of the band's middle far from any spare, beside the worst setup
       path.
     - A cluster whose centre lies in the region joins its group, as the
       memory read registers do, and one that would straddle its edge is moved
       to the side of its centre. The region and gating checks judge the
       register file's own cells.
     - 17 clusters in the region (sp6); floorplan check's region item and the
       register-file gating check (40 gates for 10 entries x 4 groups) on
       s22 and rel9; the spare report's distances inside the region
   * - X5
     - serious
     - Three rows over the band leave the free ends of the macro strips up to
       about 320 um from a spare.
     - 18 more clusters, one row along each free end at no more than the pitch
       (11 in the north-west end, 6 between the result and queue memories,
       1 east of the queue memories), and the report measures every
       standard-cell site of the core. A site at the band's ends between two
       rows was then the farthest (181 um to a gate in sp2), so the band's
       outer rows got a cluster at each end, and each cluster lays the
       instances of a kind around its centre.
     - spare report ``spares_distance`` for each kind: sp2 failed the bound
       of 170 um (gate 181.1 um), sp6 passes (largest 165.0 um, gate)

The review left one question open: whether the equivalence checker of the flow's CI
step accepts the spare flops, which have no counterpart in the RTL. It does. With
registers free it proved the placed netlist of sp1, spare flops included, equal to
the RTL, and CI proves the placed netlist of every landing so.


Release 2.3 plan
----------------

The plan for release 2.3, which adds the ``THROTTLED`` status bit as a
metal-only change made from release 2.2's spare cells, was reviewed against
the requirements, the plan, release 2.2's RTL, constraints, spare scripts and
spare map, release 1.1's ECO record and the sign-off command's notes, for
faults in ordinary operation, at resets, scan and mode changes, and against the
timing, placement and routing budgets. Findings Y1 to Y5 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - Y1
     - serious
     - Each cluster has one spare gate, and the farthest site from a gate is
       164.7 um away in release 2.2. Taking the gate of an inner cluster
       (``b0_01``, ``b2_01``, ``b1_01`` or ``b0_02``) moves the farthest
       site to between 184 and 229 um from a free gate, and taking both AOI21
       of ``b0_01`` gives 170.6 um, so the spare report would fail its bound
       of 170 um on the changed layout. The report would also still take the
       flops behind a used gate for free flops behind a closed gate.
     - A spare is taken only where every kind stays within 170 um over the
       free spares, which the clusters at the corners of the band allow for
       the gate. The report counts a gate whose enable is tied high as used,
       checks the flops behind it that the change leaves as free flops clocked
       in every cycle, and measures each kind's distance over the free spares
       alone.
     - the spare report on the changed layout with the change's list, with
       each kind's largest distance over the free spares, and its fault run
       with a used spare left off the list (run k1)
   * - Y2
     - serious
     - The set term was to be formed beside the register port from the queue
       level bits, which come about 3 mm from the queue, and to reach the
       spare gate's enable through about five spare gates. An enable must
       leave a flop and pass only a few gates, and no cell can be resized to
       win the time back. The plan also had ``in_ready`` fall one cycle after
       the almost-full flag, but the input unit registers the flag in
       ``almost_full_held`` first, so ``in_ready`` falls two cycles after it
       and the bit would not have followed ``in_ready``.
     - The almost-full flag is registered in a spare flop, and the bit's next
       state is that register, or the bit itself when no clear is made. The
       spare gate's enable is tied high, so no long path reaches an enable,
       and the bit reads 1 from the first cycle in which the queue holds
       ``in_ready`` low.
     - sign-off's setup and hold slack on the changed layout (run s23);
       the bench runs ``backpressure`` and ``core_reset``, which judge every
       ``STATUS`` read against ``in_ready`` and place reads and clears in the
       cycles around its fall and rise (run s23)
   * - Y3
     - serious
     - A term in front of ``core_read_data[2]`` would put at least one spare
       cell and a detour of 100 to 200 um on the register port's read path.
       This is the block's worst path (+0.259 ns in release 2.2), and bit 2
       was its worst endpoint (-0.370 ns) in release 2.0's placement. Two
       ``_1`` stages and the detour were estimated at 0.3 to 0.4 ns at the
       slow corner.
     - The read-back enters bit 2 of the local read data before it merges
       with the register-file and memory data, takes its select from the
       existing ``STATUS`` decode and adds no load to the access address. It
       is timed on release 2.2's database before any wiring is made.
     - the mapped patch timed on release 2.2's database before wiring, with
       the path into ``core_read_data[2]`` (run t1); sign-off's setup
       slack on the changed layout, with that path in the record
       (run s23)
   * - Y4
     - serious
     - Release 1.1's ECO removed the wiring of every net that it touched and
       routed it again on Metal2 to TopMetal1, which gave 334 nets routed and
       41 neighbours moved, 375 rerouted in all. The router moves neighbours
       and clock trunks whatever their wire type, the long level nets could
       take Metal5 or TopMetal1, and no diode can be added for an antenna. The
       change would then alter frozen layers and miss a goal of 40 nets that
       counted only the changed ones.
     - Only the changed nets are wired, and all other wiring is held. A
       tapped net keeps its wiring and gains a branch on Metal2 to Metal4,
       antenna repairs use jumpers on the allowed layers, and the goal counts
       rerouted nets as sign-off counts them, neighbours included.
     - sign-off's frozen check (base layers, allowed layers, clock tree), its
       ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
       and ``nets_rerouted`` against the change's goals, and its antenna check
       (runs q2 and s23)
   * - Y5
     - moderate
     - The functional constraints hold every ``spare_*_flop_*/Q`` at 0. A used
       flop keeps its spare name, because a rename counts as a removed and an
       added cell, and a patch of the RTL, model and testbench alone leaves
       the constraints unchanged. Sign-off would then time neither the
       read-back into ``core_read_data[2]`` nor the bit's own next state, and
       the constraints' comments would call the gate's idle flops unclocked.
     - The constraints are part of the change's patch. They leave out the used
       flops and gate by name and describe the idle flops as clocked in every
       cycle.
     - sign-off's constraint and timing checks on the changed layout, with the
       endpoints of the two used flops timed (run s23)

The review also found sound the set term, which matches a queue level of 496 or
more for every 10-bit level, the set that wins over a clear in the same cycle,
and the separate clears of bits 0 and 2. The spare flops already have their
reset, scan enable and chain, the change adds no clock crossing, the idle spare
flops stay at 0, the added power is negligible, and one cluster holds every cell
kind that the change needs.


Release 3.0 plan
----------------

The plan for release 3.0, which rebuilds release 2.3's block, with
``THROTTLED`` folded into the main line's RTL, as a new base layout in a die of
at most 2.72 mm2, was reviewed against the requirements and the plan, for
faults in the outline, the power grid, the area figures and the checks of the
release run. Findings Z1 to Z4 come from that review. Run ar1 is the first
layout of release 3.0 (e836f01), r23p release 2.3's layouts rebuilt for the
area report, bd1 release 2.2's twelve bench runs on release 2.3's patched
RTL, and rel12 the release run of release 3.0 (88848e3).

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - Z1
     - serious
     - The plan kept every target of release 2.3, and these include release
       1.0's outline, frozen at 52% starting utilization. A core whose die
       fits 2.72 mm2 starts at about 61% (1.11 mm2 of cells at scan-flop area
       and 0.498 mm2 of macros in 2.617 mm2), so the floorplan check and the
       core goals fail on it, while the frozen die of 3.196 mm2 fails the
       limit of 2.72 mm2. No layout meets both.
     - The outline and the 52% rule change. The locked limits replace the
       frozen outline with a die-area goal of at most 2.72 mm2, and the
       floorplan check and the core goals follow the new outline, which the
       specification derives.
     - the floorplan check on the new layout (b1, rel12), and its failing
       run on release 2.3's outline (z1f, with the utilization check, z1u);
       sign-off's die-area and core goals (rel12)
   * - Z2
     - low
     - The chip's TopMetal2 straps alternate every 90 um, so ten straps span
       810 um between the first and last centres, more than the new core's
       808.92 um. At release 2.3's positions ``VSS`` loses its top strap
       (y = 855 um lies above the die of 831.6 um), and the top 145 um of its
       stripes is fed from the strap at 675 um.
     - The specification states that ``VSS`` has four feeds (y = 135 to
       675 um) and ``VDD`` five (y = 45 to 765 um). The sign-off
       configuration's feed points and the integration notes list them, and
       the drop is reported for each rail.
     - sign-off's IR drop on each rail with the new feed points: ``VDD``
       0.12%, ``VSS`` 0.21% (sb1, rel12)
   * - Z3
     - low
     - The plan's area figures added the spares and the clock tree's buffers
       to the classes that already held them: 0.78 + 0.33 + 0.15 + 0.055 +
       0.04 = 1.355 mm2 against the 1.264 mm2 measured.
     - Classes that add up, with the clock tree and the spares as classes of
       their own. The area report by unit and class gives the figures that the
       plan's levers cite.
     - the area report on release 2.3's layout (r23p) and on release 3.0's
       layouts (ar1, b1)
   * - Z4
     - moderate
     - ``make signoff`` runs release 1.0's twelve bench runs on the main
       line's RTL. With ``THROTTLED`` folded in, a run that reads ``STATUS``
       after the queue has been almost full sees bit 2 set, as release 2.2's
       ``backpressure`` run did on the patched RTL (run bd1), so the project's
       check of these runs would fail the release run.
     - The check accepts a difference in bit 2 of such a ``STATUS`` read and
       no other.
     - the check on the folded RTL (z4d, rel12), and its failing run on
       another difference (z4e)

The review also recomputed the following and found them sound: the outline of
214 rows, the core and the band of 531.36 um, the areas of the strips, the cell
density in the band and in all the rows, the free sites left for decoupling
and fill, the room for the pins on each edge, and the spare grid over the
lower band.


Release 3.1 repair
------------------

Release 3.0 was found to have three functional faults, each reached with legal
input at the ports, and one untimed input in its shift constraints. The repair
changes the RTL of the symbol queue, the register port and the top, and the
shift constraints, so it was reviewed as an architecture change, for the
faults below and for what the repair does to the loop bound, the seed deadline,
the queue's margin and the crossing checks. Findings F1 to F4 come from that
review. Run fx3 is the new layout (31c5b32), fs1 its whole sign-off, and rel14
the release run of release 3.1.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - serious
     - Carriers 3 and 4 in the data state at the full rate with ``out_ready``
       held high: on one clock parity two words left in consecutive cycles,
       because the output register was reloaded in the cycle in which its word
       was taken. The interface allows at most one word every two cycles.
     - The output register is loaded only while it is empty. Its rate is then
       exactly the highest rate of the pushes, so the queue drains as fast as it
       fills, the margin, which counts pushes, is unchanged, and the workload
       still measures 75.0 Msym/s.
     - ``output_spacing``, and a check of every transfer in every bench run
   * - F2
     - serious
     - One input bubble a round, always before the same stream position: the
       later slots start on the other parity, so the only cycles in which a
       carrier's update is not in flight carry another slot's port-2 read or
       are followed by a write-back. An ``ENTRY`` read or seed post of that
       carrier waited as long as the pattern lasted.
     - A read needs only a cycle with no slot read and no update of its carrier
       in flight. A seed post writes later, in the first cycle with the write
       register free and its carrier idle, and follows the slots' write-backs
       of its acquisition group while it waits. A read comes within 20 cycles
       and a post's write within 41, for any input.
     - ``port2_window``, and the entry-window bench
   * - F3
     - serious
     - A host seed granted in the cycles between the carrier's port-2
       write-back and its port-1 write-back, after acquisition had posted its
       own seed in that slot, took the stored ``ack``, which the carrier loop's
       write then made equal to the new ``seq``. Neither seed was taken.
     - A seed post computes its sequence value from the ``seq`` that the
       carrier's last port-1 read saw, which that update writes back as
       ``ack``. The top keeps this value for each carrier.
     - ``seed_ack``, against the reference model
   * - F4
     - moderate
     - ``scan_en`` was held by case analysis in both modes, so no check timed
       its buffer tree to the scan-enable pins, and the timing models had no
       arc for it.
     - The shift constraints time ``scan_en`` on ``clk`` with the tester's
       budget, with ``reg_clk`` generated in phase with ``clk``, since the
       tester drives both from one edge. The models are written with
       ``scan_en`` free.
     - sign-off's ``slack`` in ``shift`` (fx1v, fs1, rel14); the views check
