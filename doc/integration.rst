Snowcap-CTR integration
=======================

Snowcap-CTR (``snowcap_ctr``) is delivered to the chip as a hardened block on IHP
SG13G2. It is flat, with seven SRAMs inside, routed on Metal1 to TopMetal1, and it
leaves TopMetal2 to the chip. It has two asynchronous clocks, ``clk`` for the core and
``reg_clk`` for the register port, and two modes, functional (``func``) and scan shift
(``shift``).

These notes describe release 2.3, which is release 2.2, with its core clock at 150 MHz and
spare cells for metal-only changes, and the status bit ``THROTTLED`` made from those spares
in the metal and via layers alone. Every figure below names the run that made it. Run sp6 is
the layout of release 2.2, built by ``make flow views`` from its RTL and scripts, and run t1
is release 2.3's, made from it by ``make throttle``. Release 2.2's views and release 2.3's
timing models are the committed ones. Release 2.1's notes (run w3) stand at commit 35a1fcb, release 2.0's
(run t4) at commit 26170c9, and those of releases 1.0 and 1.1 (run c2, 7.5 ns) at commit
da23b42.

Release 3.0 rebuilds the block from RTL in a die 15% smaller, with ``THROTTLED`` in its RTL.
Its outline, pin places, feed points and spare clusters are given below from the floorplan
scripts and from run b1 (3051af4). The chip must place release 3.0's abstract anew, since its
outline and pin places change. Figures that name runs sp6, s22 or w3 are those of releases
2.2 and 2.3.

Release 3.1 repairs three functional faults of release 3.0 and times ``scan_en`` in the shift
constraints, in a new layout from RTL with release 3.0's outline, pins, feed points and spare
recipe. Its layout is run fx3 (31c5b32), which the release run rebuilds and whose views are
committed. The abstract keeps every pin's place, layer and order, and only the pins' antenna
gate areas change, so the chip keeps release 3.0's placement of the block. The spare map,
the insertion delays and the scan chains below are release 3.1's. The chip's scan patterns
must capture ``clk`` and ``reg_clk`` in separate cycles (`Scan`_).


Views
-----

``make views`` builds every view from the routed layout of the flow run
``FLOW_RUN`` (``main`` unless given) into ``build/flow/FLOW_RUN/views/``.
``make signoff`` builds them before the sign-off command and checks them afterwards.

.. list-table:: Views
   :header-rows: 1
   :widths: 34 46 20

   * - File
     - Content
     - Committed
   * - ``snowcap_ctr.gds``
     - The merged and filled layout that sign-off judges
     - no
   * - ``snowcap_ctr.lef``
     - Abstract with pins, supplies, obstructions and antenna areas
     - ``views/``
   * - ``snowcap_ctr_slow_1p08V_125C.lib``
     - Timing model, slow corner, functional mode
     - ``views/``
   * - ``snowcap_ctr_fast_1p32V_m40C.lib``
     - Timing model, fast corner, functional mode
     - ``views/``
   * - ``snowcap_ctr.v``
     - Routed netlist
     - no
   * - ``snowcap_ctr_pg.v``
     - Routed netlist with the supply connections, for LVS and power analysis
     - no
   * - ``snowcap_ctr_slow_1p08V_125C.spef``
     - Parasitics of the routed layout, max RC
     - no
   * - ``snowcap_ctr_fast_1p32V_m40C.spef``
     - Parasitics of the routed layout, min RC
     - no
   * - ``snowcap_ctr.func.sdc``, ``snowcap_ctr.shift.sdc``
     - Block constraints of both modes, as the timer holds them
     - no

The committed abstract and Liberty files must equal the ones built from the layout,
which the sign-off check ``rebuilt`` confirms on every whole run. After a change of
the layout, ``make views-commit`` copies the new ones into ``views/`` and writes the
pin table of this document again.

``make checks-views`` checks the views against the layout, the RTL and the
specification. It reads the abstract with the technology LEF and both Liberty files
in the layout tool and in OpenSTA, where no warning is allowed. It compares ports,
directions and bus widths between the RTL, the routed netlist, the abstract and each
Liberty file, and compares the abstract's size with the die and each pin's edge with
the specification. Each Liberty file is timed in OpenSTA against flat timing of the
routed netlist at the same corner.


Release 1.1 views
-----------------

Release 1.1 is a functional ECO on the routed layout of release 1.0 (the host clears
result rows; see the Snowcap-CTR interface, section Result rows). Its layout is built
by ``make eco`` into ``build/eco/FLOW_RUN/`` and its views by ``make eco-views`` into
``build/eco/FLOW_RUN/views/``, with the same scripts as release 1.0's.

* The abstract is release 1.0's: ports, pins, pin order and outline are frozen, and
  ``make eco-views-commit`` stops unless the LEF built from the ECO layout equals
  ``views/snowcap_ctr.lef`` byte for byte, which it did in run e6.
* The timing models are ``views/snowcap_ctr_1_1_slow_1p08V_125C.lib`` and
  ``views/snowcap_ctr_1_1_fast_1p32V_m40C.lib``, beside release 1.0's. In run e6 no
  table value differed from release 1.0's by more than 13 ps at the slow corner (the
  minimum period of ``clk``, 6.877 ns against 6.890 ns) or 6.8 ps at the fast one.
* The netlists, SPEF, GDS and constraints come from the ECO layout and are not
  committed, as for release 1.0.

The chip's software must follow the host procedure of release 1.1: clear the result
rows of the rings in use with the descriptors after power-up and after every core
reset, poll the high half of a row, read the low half only after bit 31 is set, and
clear the row after reading it.

Release 2.3 views
-----------------

Release 2.3 is release 2.2 with the status bit ``THROTTLED`` (``STATUS`` bit 2; see the
Snowcap-CTR interface, section Status), made in Metal1 to Metal4 and Via1 to Via3 alone
from the spare cells. Its layout is built by ``make throttle`` into
``build/throttle/THROTTLE_RUN/`` from the main flow's routed layout, which must be release
2.2's, and its views by ``make throttle-views`` into ``build/throttle/THROTTLE_RUN/views/``,
with the same scripts as release 2.2's and the change's constraints.

* The abstract is release 2.2's: ports, pins, pin order, outline and the upper layers are
  frozen, and ``make throttle-views-commit`` stops unless the LEF built from the changed
  layout equals ``views/snowcap_ctr.lef`` byte for byte, which it did in run t1. A chip that
  placed release 2.2's abstract takes release 2.3's without moving a wire, and its antenna
  areas are release 2.2's.
* The timing models are ``views/snowcap_ctr_2_3_slow_1p08V_125C.lib`` and
  ``views/snowcap_ctr_2_3_fast_1p32V_m40C.lib``, beside release 2.2's.
* The GDS, netlists, SPEF and constraints come from the changed layout and are not
  committed, as for release 2.2. The base layers of the GDS are release 2.2's.

The chip's software may read ``THROTTLED`` to learn whether the block has held the
channelizer back since the bit was last cleared, and clears it by writing 1 to bit 2 alone,
which leaves ``TAG_MISMATCH`` as it is. Release 2.2's software, which never writes bit 2,
sees the bit set after the queue has been almost full and must mask it when it compares
``STATUS`` with a fixed value.

Outline and pins
----------------

Release 3.0's block is 3,255.84 um by 831.60 um (2.708 mm2) with its origin at the lower left
corner, and its core is 3,235.68 um by 808.92 um, 214 rows of 6,741 sites, as the Snowcap-CTR
specification derives in section Area and outline. Releases 1.0 to 2.3 are 3,538.08 um by
903.42 um, with a core of 3,517.92 um by 880.74 um fixed at RTL freeze. Signal pins are
0.2 um wide and reach 0.72 um into the block from its edge.

The 166 signal pins keep release 2.3's edges, layers and order along each edge, so the chip's
wires reach them in the same order, but their places move with the smaller outline. North
pins keep their x, south pins keep their distance from the east edge, and west pins are
scaled into the lower band on the Metal3 track grid, at least two tracks (0.84 um) apart
(``clk`` moves from y = 411.18 to 381.78 um). The specification gives the rule in section
Pins.

.. list-table:: Pins by edge, pin centres
   :header-rows: 1
   :widths: 10 26 7 9 24 24

   * - Edge
     - Interface
     - Pins
     - Layer
     - Release 3.0 (um)
     - Releases 1.0 to 2.3 (um)
   * - North
     - Channelizer (``in_*``)
     - 31
     - Metal2
     - x = 256.8 to 981.6
     - x = 256.8 to 981.6
   * - South
     - Decoder (``out_*``)
     - 34
     - Metal2
     - x = 3165.6 to 3203.0
     - x = 3447.8 to 3485.3
   * - West
     - Register port, clocks, resets and scan
     - 101
     - Metal3
     - y = 152.0 to 678.7
     - y = 152.5 to 749.7

The abstract blocks Metal1 to TopMetal1 over the whole block, so the chip routes
nothing through it below TopMetal2. Pins are reached from outside the outline only.

Each input pin carries the gate area that it drives inside the block
(``ANTENNAGATEAREA``), summed over the cells on its net in the routed database, and
each output pin the diffusion area of its driver (``ANTENNADIFFAREA``). Both are
written on the pin's own layer, so that the chip's antenna check counts them for the
wire that reaches the pin. The view generator writes them from the routed database in
place of any antenna figures of the layout tool's abstract, which need not be on the
pin's layer. Gate areas are 0.109 to 1.934 um2, and every output is driven by a cell
with 0.709 um2 of diffusion (run sp6). These gate areas are the only difference from
release 2.1's abstract: repair chose the cells behind 40 inputs again on the new layout
(``clk`` 3.869 to 0.967 um2, as in release 2.0, ``out_ready`` 0.315 to 0.213, and 38 other
inputs within 0.109 to 0.213). Antenna diodes inside the block, where there are any, are
not counted.

The pins in order along each edge follow, generated from the committed abstract of release
3.0 (run b1). The order along each edge is release 2.3's.

.. include:: integration_pins.rst


Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's vertical TopMetal1 stripes,
2.2 um wide over the height of the core, with one stripe of each net every 75.6 um
(43 on each net in release 3.0, 46 on ``VDD`` and 47 on ``VSS`` in releases 1.0 to 2.3).
The memories' supplies are joined inside the block.

The block is fed only where the chip grid's TopMetal2 straps cross its TopMetal1
stripes, with vias at each crossing. No other feed is assumed. The chip must provide
horizontal TopMetal2 straps over the block at least 10 um wide, one ``VDD`` strap
every 180 um centred at y = 45 + 180k um and one ``VSS`` strap every 180 um centred
at y = 135 + 180k um, in the block's coordinates, so the straps alternate every 90 um.
Over release 3.0's die, 831.6 um high, ``VDD`` is fed from five straps and ``VSS`` from
four. The ``VSS`` strap at y = 855 um would lie above the die, so the top 145 um of the
``VSS`` stripes, under the preamble memories, is fed from the strap at 675 um. The sign-off
configuration uses the feed points below as the grid's sources
(``signoff/snowcap_ctr.sources.toml``, written by ``make flow-power-sources``).

.. list-table:: Feed points
   :header-rows: 1
   :widths: 12 38 16 34

   * - Rail
     - Chip straps, y (um)
     - Stripes
     - Feed points
   * - ``VDD``
     - 45, 225, 405, 585, 765
     - 43
     - 215 (230 in releases 1.0 to 2.3, with the same straps)
   * - ``VSS``
     - 135, 315, 495, 675
     - 43
     - 172 (235 in releases 1.0 to 2.3, with a fifth strap at 855)

About 1 nF of decoupling capacitance is placed in the block (run ar1: 24,669
``sg13g2_decap_8`` and 6,532 ``sg13g2_decap_4``, 992 pF at the typical corner and 1.2 V;
run sp6: 26,010 and 4,200, 998 pF).

Power at the sustained workload is 73.5 mW at the typical corner (run s22 on the layout of
run sp6, sign-off's ``power`` over the workload run's measurement window, at 6.667 ns), of which
the clock trees take 12.2 mW, the memories 1.2 mW and the spare cells 0.26 mW. Fed at the
crossings above, the static IR drop is 0.079% (0.94 mV) on ``VDD`` and 0.075% (0.90 mV) on
``VSS`` (run s22, ``ir``). The specification allows 3% on each rail for the block and the chip
grid together, so the chip's grid up to the
crossings may drop up to 2.8% at the block's power. In release 3.0 (run b1, sign-off's ``ir``,
73.56 mW at the workload) the drop is 0.12% (1.39 mV) on ``VDD``, fed at five chip straps, and
0.21% (2.53 mV) on ``VSS``, fed at four, whose top 145 um is fed from the strap at y = 675 um.
The chip's grid may then drop up to 2.7% on ``VSS``.

Clocks
------

``clk`` (6.667 ns) and ``reg_clk`` (20 ns) are asynchronous, and both run at 40 ns in
scan shift. Each enters on the west edge and drives its own tree. The insertion
delay below runs from the clock pin to the clock pins of the registers and memories,
for a rising edge, as ``make views`` reports it beside each Liberty file
(``snowcap_ctr_CORNER_clocks.txt``, timed on that corner's SPEF with the functional
constraints and propagated clocks). The block is closed with 5% on-chip variation at
every corner, and the report carries it: the earliest arrival is taken with the early
derate (0.95) and the latest with the late one (1.05), so the spread holds both.

.. list-table:: Insertion delay with 5% OCV (run fx3, release 3.1)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Corner
     - Earliest (ns)
     - Latest (ns)
     - Spread (ns)
   * - ``clk``
     - slow
     - 2.129
     - 2.592
     - 0.463
   * - ``clk``
     - fast
     - 0.861
     - 1.069
     - 0.208
   * - ``reg_clk``
     - slow
     - 0.778
     - 0.928
     - 0.150
   * - ``reg_clk``
     - fast
     - 0.328
     - 0.404
     - 0.076


Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are active low
and asynchronous, and each passes a three-flop synchronizer of its own clock. A reset
must be held low for at least three cycles of its clock, with the clock running. In
``scan_mode`` both synchronizers pass the reset straight through.

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 16 68

   * - Reset
     - Shortest pulse
     - Effect of this reset alone
   * - ``rst_n``
     - 3 ``clk`` cycles
     - Clears the stream position, the round counter, ``FRAME_VALID``,
       ``TAG_MISMATCH``, the sample histories, all register-file entries, the seed
       staging registers, the queue and all samples and symbols in flight, and leaves
       every carrier idle. The memories' enables are held off from one cycle before
       the reset asserts, so their contents survive. The core side of the register
       port stays idle during the reset.
   * - ``reg_rst_n``
     - 3 ``reg_clk`` cycles
     - Returns the register side of the handshake to idle and clears its
       synchronizers. The core abandons an access that still waits and is not
       otherwise affected.

The held register-port data, the core's read-data register and the memories'
read-data registers are not reset. The outcome at each phase of a register access is
given in the Snowcap-CTR interface document, section Resets.


Port timing
-----------

Each Liberty file carries the setup and hold checks of every input and the
clock-to-output delay of every output, against the clock pin that times it. The arcs
hold the block's insertion delay, so the chip must time them with propagated clocks.
With an ideal clock OpenSTA takes the block's registers as clocked at the pin, as it
does for the chip's own registers before their tree. The models hold neither clock
uncertainty nor derating, and the chip applies its own. They were written with the
block's own uncertainty and derating in force, without the input driving cell.

The block was closed to the budgets below in functional mode, each counted from the
mean clock arrival at the block's registers, with inputs driven by ``sg13g2_buf_4``
and outputs loaded with 20 fF.

.. list-table:: Port budgets in func
   :header-rows: 1
   :widths: 40 16 44

   * - Ports
     - Clock
     - Budget, input and output delay
   * - Channelizer (``in_*``)
     - ``clk``
     - 3.0 ns
   * - Decoder (``out_*``)
     - ``clk``
     - 3.4 ns
   * - Register port (``reg_*``)
     - ``reg_clk``
     - 11 ns
   * - ``scan_in``, ``scan_out``
     - chain's clock
     - bounded at 6.667 ns, idle with ``scan_en`` low

``scan_mode`` and ``scan_en`` are held at 0 in functional mode. The Liberty files are
written with ``scan_en`` free, so that they carry its setup and hold arcs and those of
``scan_in`` for the chip's shift timing. The raw resets have
only a bound of 6.667 ns to their first synchronizer stage, counted without clock
latency. A timing model can't express that bound, so their setup arcs are not to be
relied on, and the chip holds each reset for the pulse width above instead. Bounds set
only to output ports (the scan outputs) are left out of the models and stay in the block
constraints.

Timed in OpenSTA with the functional constraints, with ``scan_en`` freed and timed on
each clock, every setup and hold slack through a port in release 3.1's Liberty files was
within 2.9 ps of flat timing of the routed netlist at the slow corner and within 1.9 ps
at the fast corner, in 322 checks each against a tolerance of 20 ps (run rel14,
``make checks-views``). The models time the inputs of a gate
one by one by the cells' tables, as OpenSTA does. The Liberty files rest on the views' own
extraction, which takes the technology LEF's via resistances, as sign-off's does.

The constraints ``snowcap_ctr.func.sdc`` and ``snowcap_ctr.shift.sdc`` are written
back by the layout tool after the block's own constraints were read. They hold plain
numbers and names only. Each port budget refers to the clock pin of the register
nearest the mean clock arrival (``-reference_pin``), as the block was closed.

Extraction uses the platform's rules, which hold one nominal model. The kit's other
rule sets gave about 2.4 times the capacitance of the nominal rules on this layout,
even in their nominal variant, so they are not used. The slow view's SPEF scales every
capacitance of the nominal extraction by 1.12 and the fast view's by 0.88, on the
SPEF's unit line, which are the max and min RC corners at which the block was signed
off. Each Liberty file rests on its own corner's SPEF. Resistance is not scaled.


Scan
----

Scan is full, with eight chains. Chains 0 to 6 are on ``clk`` and chain 7 is on
``reg_clk``, with ``scan_in[n]`` and ``scan_out[n]`` at the ends of chain n.

.. list-table:: Scan chains (run fx3, release 3.1)
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Clock
     - Flops
   * - 0 to 6
     - ``clk``
     - 1,758 in chain 0 and 1,759 in each of the others, with 328 spare flops
       among them
   * - 7
     - ``reg_clk``
     - 88

``scan_mode`` is static and high throughout test. It opens the clock gates through
their test enable and bypasses the reset synchronizers. ``scan_en`` selects shift
(high) or capture (low) in each pattern. Both clocks shift at 25 MHz, and every port
has 16 ns (40% of the period) as its input or output budget in the shift
constraints, ``scan_en`` included. The tester drives both clocks from one edge, so
the shift constraints take ``reg_clk`` as a clock generated from ``clk`` in phase with
it, and ``scan_en`` is timed on ``clk`` with that budget, setup and hold, through its
buffer tree to the scan-enable pins of every flop, at every corner. The ``reg_clk`` tree
is about 1.5 ns shorter than the core's, so the chip's patterns must not capture on both
clocks at one edge: the register port's paths into the core have no hold relation in
the shift constraints. A chain's first and last
flops follow the stitching and may change with the layout, and neither is a spare flop.
The shift constraints give each spare gate's enable the value that ``scan_mode`` gives
its latch, because the timer takes a gate whose enable is tied low as closed whatever
its test enable. OpenSTA then warns once a gate (Warning 1521, 164 in all in release 3.0,
whose 82 clusters hold two gates each) that the value differs from the tie's, which is
intended. It also warns once that no path joins the ``clk`` port to the ``reg_clk``
port (Warning 1062), since the shift constraints generate ``reg_clk`` from ``clk`` at its
own port, which is intended too.


Spare cells
-----------

The block carries clusters of spare cells for metal-only changes, laid out as the
Snowcap-CTR specification, section Spare cells, describes. In release 3.0 each cluster holds
two clock gates (``sg13g2_slgcp_1``), each with two scan flops (``sg13g2_sdfrbpq_1``) behind
it: ``spare_<cluster>_gate_0`` clocks ``flop_0`` and ``flop_1``, and
``spare_<cluster>_gate_1`` clocks ``flop_2`` and ``flop_3``. It also holds six NAND2, six
NOR2, four inverters, two AOI21, two OAI21, two XOR2, two MUX2, two buffers
(``sg13g2_buf_4``), two delay cells (``sg13g2_dlygate4sd3_1``), six tie-low and two tie-high
cells. Each gate's clock comes from the ``clk`` tree, its enable is tied low and its test
enable is ``scan_mode``. The spare flops take ``scan_en`` and the core reset and are on the
scan chains. Every input of the other spares is tied, and their outputs are open. A change
can take one gate of any cluster with its two flops and leave the other gate free, and the
spare report holds the gates' bound of 170 um over the free gates with any one gate taken.
The grid is derived again for release 3.0's lower band. In run s3 (0a28e3f) it holds 82
clusters, 68 in the band's three rows 202.8 um apart and 14 in the free ends of the strips,
and every site lies within 148.1 um of a spare of each kind (145.0 um of a gate) and within
155.8 um of a gate with any one gate taken. Run b1, whose layout the views come from, gives
the same figures, and the map below is its. Releases 2.2 and 2.3 carry 89 clusters with one
gate and four flops each.

``views/snowcap_ctr_spares.csv`` lists every spare cell with its cluster, kind, cell,
centre and orientation, and for a flop its chain and its position on the chain
counted from ``scan_in``. From release 3.0 it also names the gate that clocks each flop
(column ``gate``). It is written by ``make spares-map`` from the spare report
on the routed layout, and ``make checks-spares`` fails when the committed file is not
the layout's. A script for a metal-only change reads it, after its first line, which
is a comment. The clusters are these:

.. include:: integration_spares.rst

A metal-only change keeps the block's outline, pins, abstract and base layers. A
change that uses a spare flop keeps it on its chain, so the chain lengths in the
table of `Scan`_ stay as they are, and the chip's scan patterns load the spare flops
like every other flop.

Release 2.3 uses 15 spares in clusters b1_07, b1_14, b1_15, b1_16 and b2_23, which the
map marks in its ``use`` column and the table above lists. ``views/snowcap_ctr_spares_used.csv``
names them with their use, and the next change takes every spare on it as used. In b2_23
the gate's enable is tied high, so its two unused flops are clocked in every cycle and hold
the 0 that the core reset gave them. Each kind's largest distance from a site to a free
spare stays within 170 um (the buffers' 162.1 um and the gates' 164.7 um are the largest;
run k1).


Keep-outs and limits of the views
---------------------------------

Over the block the chip may use TopMetal2 only, for its supply straps and its own
routing. The block's Metal1 to TopMetal1 are its own up to its outline. Its pins lie
on the outline, so the chip's wires end at the edge.

The views leave out the following:

* power data in the Liberty files, since power comes from the named run,
* noise and signal-integrity data,
* the partial metal areas inside the block in the abstract, whose antenna rules
  were checked with the block,
* antenna diodes inside the block, which the abstract does not credit to its inputs.

The routed netlists contain every placed cell, fill and decoupling cells included.
