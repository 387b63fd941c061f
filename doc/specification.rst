==========================
Snowcap-CTR specification
==========================

Snowcap-CTR (``snowcap_ctr``) is the carrier and timing recovery block of the
return-link burst demodulator. It takes time-interleaved MF-TDMA carriers from
the channelizer, recovers symbol timing and carrier phase for each carrier, and
hands soft symbols to the LDPC decoder. It is one flat block on IHP SG13G2 with
a core clock of 6.667 ns (150 MHz) at the slow corner, about 32,000 cells and
seven SRAM macros. The targets are those of the Snowcap-CTR requirements, with
the core clock at the 150 MHz speed grade of release 2.0 and the power budget
of release 2.1, and from release 2.2 on the block carries spare cells for
metal-only changes. Release 3.0 rebuilds the block in a die 15% smaller.
Releases 1.0 and 1.1 were closed at 7.5 ns. The
rectangular-to-polar converter follows Fu and Willson, "A High-Speed Processor
for Rectangular-to-Polar Conversion with Applications in Digital
Communications", sections 3 to 5.

The ports, the register map and the outcome of each conflict that can be seen
from outside are specified in the Snowcap-CTR interface document. The reference
model in ``model/`` is the authority for all integer arithmetic, and the RTL
reproduces it bit for bit.


Data flow and rates
-------------------

Samples arrive on a valid/ready stream, one complex sample per cycle at most,
two samples per symbol, with the carriers in round robin. The datapath works in
symbol slots of two cycles. Each slot belongs to one carrier and yields at most
one soft symbol, so the block takes in 0.5 symbols a cycle. At 6.667 ns this is
75.0 Msym/s in aggregate, shared evenly by the carriers. Releases 1.0 and 1.1
gave 66.7 Msym/s at 7.5 ns against the 66.5 Msym/s required.

The number of carriers is the package constant ``CARRIERS``. It is 10 and may
be set to 11 or 12 after the first cell count. The round robin, the register
file depth and the preamble memory map follow it, and the top has no parameter
to override it.

In the first cycle of a slot the Farrow interpolator computes the mid-symbol
interpolant and in the second the on-time interpolant. Only the on-time
interpolant is derotated and converted, so the converter is free in the other
cycle of the slot. Preamble acquisition uses these free cycles, always for the
carrier that owns the slot, so tracking and acquisition do not contend. The
pipeline does not hold data back, and backpressure acts only at ``in_ready``.

.. list-table:: Units
   :header-rows: 1
   :widths: 16 22 62

   * - Unit
     - Module
     - Function
   * - Input stage
     - ``ctr_input``
     - Input handshake, stream position and tag check, round and frame
       counting, sample histories, slot snapshot, preamble capture writes
   * - Interpolator
     - ``ctr_farrow``
     - Piecewise-parabolic Farrow interpolator with four taps
   * - Timing loop
     - ``ctr_timing_loop``
     - Gardner detector, second-order timing loop filter, base point and
       fractional interval update
   * - Derotator
     - ``ctr_derotator``
     - 24-bit phase NCO, quarter-wave sine table, complex multiply
   * - Converter
     - ``ctr_rect_to_polar``
     - Rectangular-to-polar conversion, one conversion a cycle
   * - Carrier loop
     - ``ctr_carrier_loop``
     - QPSK and 8PSK phase detector, second-order carrier loop filter, lock
       average
   * - Acquisition
     - ``ctr_acquisition``
     - Data-aided preamble estimator that seeds phase and frequency
   * - Register file
     - ``ctr_regfile``
     - Per-carrier loop state, three read and three write ports
   * - Burst control
     - ``ctr_burst_control``
     - Descriptor fetch, burst start and end, result records
   * - Symbol queue
     - ``ctr_symbol_queue``
     - Soft-symbol queue over two memories and the output register
   * - Register port
     - ``ctr_reg_port``
     - Request and acknowledge interface on ``reg_clk`` and its crossing into
       the core

SRAMs, clock gates, synchronizers and reset synchronizers are used only
through the wrappers ``ctr_sram_256x48``, ``ctr_sram_256x64``,
``ctr_sram_256x32``, ``ctr_clock_gate``, ``ctr_sync`` and ``ctr_reset_sync``.
Shared types and constants are in the package ``ctr_pkg``.


Stream position, slots, rounds and frames
-----------------------------------------

A sample is accepted in a cycle in which ``in_valid`` and ``in_ready`` are both
high. Nothing in the design depends on cycle timing except through accepted
samples, so input bubbles do not change any result. Register-port accesses are
the one exception, because they take effect at the cycle in which they are
served.

Each accepted sample has a stream position ``p`` in the range 0 to
``2*CARRIERS - 1``. The first sample accepted after a core reset takes
``p = in_carrier``, or ``p = 0`` if the tag is not below ``CARRIERS``. Each
later sample takes the previous position plus one, modulo ``2*CARRIERS``. The
sample belongs to carrier ``p mod CARRIERS``. A tag that differs from this
carrier sets the sticky status bit ``TAG_MISMATCH``, and the sample is still
used by its position. Because positions and not tags assign the samples, a wrong
tag cannot bring two slots of one carrier closer than the loop bound.

An accepted sample with an odd position starts a symbol slot for carrier
``(p - 1) / 2``. A round of ``2*CARRIERS`` samples therefore holds one slot of
each carrier, in carrier order, and the history of a carrier gains two samples
between two of its slots.

Rounds are counted by a 12-bit round counter, and frames are marked by
``in_frame``, which is sampled with each accepted sample. The counter moves
only on samples with ``p = 0``:

* If ``in_frame`` is high on a sample with ``p = 0``, that sample begins round
  0 of a new frame.
* If ``in_frame`` is high on a sample with ``p`` other than 0, a frame start is
  pending and the next sample with ``p = 0`` begins round 0.
* Any other sample with ``p = 0`` increments the counter, which wraps from 4095
  to 0.

The flag ``FRAME_VALID`` is cleared by a core reset and set at the first round
0 after it. Each slot carries its carrier, the round of its sample and
``FRAME_VALID``. No burst starts while ``FRAME_VALID`` is low.


Sample history and the slot snapshot
------------------------------------

Each carrier keeps the last eight samples (``HISTORY``) of 24 bits, ``h[7]``
the newest and ``h[0]`` the oldest, each ``{I, Q}`` with I in the upper 12
bits. The history shifts with each accepted sample of its carrier and is cleared
by a core reset. When a slot starts, the eight samples of its carrier are
copied into a slot snapshot, including the sample accepted in that cycle if it
belongs to the carrier. The base point is known only after the register-file
read, so the whole snapshot travels with the slot.

The on-time interpolant of a slot uses taps ``h[base-1]`` to ``h[base+2]`` and
interpolates between ``h[base]`` and ``h[base+1]``. The mid-symbol interpolant
uses taps ``h[base-2]`` to ``h[base+1]`` with the same fractional interval
``mu``. A slot thus reads five consecutive samples, and eight samples allow
the base point to take the values 2 to 5. The on-time point ``base + mu/65536``
can therefore move over the range 2.0 to 6.0 of the history. Each burst starts
at base 3 and ``mu = 0x8000``, that is at 3.5. A base that would leave the
range 2 to 5 is clamped and sets the burst's ``hist`` flag, which appears in
its result record. The datapath does not stall on it.


Register file
-------------

The register file holds one entry per carrier in flops and multiplexers, with
no SRAM and no latch. Each entry is split into four field groups. Each group
has one write port, and each group of each entry has its own clock gate,
enabled only by a write of that port to that entry that carries the group. Each
of the three read ports reads a whole entry, and synthesis builds a port's read
register only for the fields that its clients use. The read data is registered,
so an address given in cycle t gives data in the read register in cycle t+1,
valid for that cycle only. A write takes effect at the clock edge, and a write
on any port to entry c in the same cycle as a read of entry c on any port is
passed to that read, group by group. A core reset clears all fields.

.. list-table:: Register-file ports
   :header-rows: 1
   :widths: 8 34 38 20

   * - Port
     - Clients
     - Group written
     - Read bits built
   * - 0
     - Timing loop
     - Timing group
     - 103
   * - 1
     - Carrier loop and acquisition
     - Carrier group
     - 221
   * - 2
     - Burst control, acquisition and the register port
     - Control group and acquisition group
     - 321

Words 0 to 5 form the timing group (83 bits), words 8 to 11 the carrier group
(68 bits), words 16 to 22 the control group (44 bits) and words 23 to 29 the
acquisition group (126 bits), 321 bits an entry.
The word numbers are those of the ``ENTRY`` registers. Signed fields are two's
complement and are read sign-extended.

.. list-table:: Entry fields
   :header-rows: 1
   :widths: 8 14 12 10 56

   * - Word
     - Field
     - Bits
     - Signed
     - Contents
   * - 0
     - ``mu``
     - 16
     - no
     - Fractional interval, unsigned Q0.16
   * - 1
     - ``base``
     - 3
     - no
     - History index of the on-time base sample
   * - 2
     - ``tint``
     - 20
     - yes
     - Timing integrator
   * - 3
     - ``prev_i``
     - 14
     - yes
     - Previous on-time interpolant, I
   * - 4
     - ``prev_q``
     - 14
     - yes
     - Previous on-time interpolant, Q
   * - 5
     - ``tlock``
     - 16
     - no
     - Timing lock average
   * - 8
     - ``phase``
     - 24
     - no
     - NCO phase in turns/2^24
   * - 9
     - ``freq``
     - 24
     - yes
     - Frequency integrator in turns/2^24 per symbol
   * - 10
     - ``clock``
     - 16
     - no
     - Carrier lock average
   * - 11
     - ``ack``
     - 4
     - no
     - Seed acknowledge
   * - 16
     - ``state``
     - 2
     - no
     - Burst state: 0 idle, 1 wait, 2 preamble, 3 data
   * - 17
     - ``mod8``
     - 1
     - no
     - Modulation: 0 QPSK, 1 8PSK
   * - 18
     - ``count``
     - 12
     - no
     - Data symbols in the burst
   * - 19
     - ``start``
     - 12
     - no
     - Round of the first preamble symbol
   * - 20
     - ``index``
     - 12
     - no
     - Symbol index within the preamble or the data
   * - 21
     - ``desc``
     - 4
     - no
     - Descriptor ring index
   * - 22
     - ``hist``
     - 1
     - no
     - History end reached in this burst
   * - 23
     - ``acq_first``
     - 16
     - no
     - Phase of the first preamble symbol
   * - 24
     - ``acq_prev``
     - 16
     - no
     - Phase of the previous preamble symbol
   * - 25
     - ``acq_sum_a``
     - 21
     - yes
     - Sum of phases against the first symbol
   * - 26
     - ``acq_sum_d``
     - 21
     - yes
     - Sum of phase steps
   * - 27
     - ``seed_phase``
     - 24
     - no
     - Seed phase
   * - 28
     - ``seed_freq``
     - 24
     - yes
     - Seed frequency
   * - 29
     - ``seq``
     - 4
     - no
     - Seed sequence

Slot updates
~~~~~~~~~~~~

In each slot each port reads the slot's carrier once, at a fixed offset of that
port from the start of the slot. The timing loop reads first and the carrier
loop later, when the on-time interpolant is nearly ready. Each port writes its
group back at most ``WRITEBACK_OFFSET`` (19) cycles after its read, and port 2
writes back 19 cycles after its read, no earlier. Every slot writes back the
timing, carrier and control groups, with unchanged values where nothing
changes. The acquisition group is written back only by an acquiring slot,
which is the wait slot that starts a burst or a preamble slot, together with
the slot's control group. In any other slot port 2 would write back the
acquisition fields that the port-1 read gave, and nothing else can write them
inside the update, so the entry keeps the same values without the write.

Port 2 carries one read-modify-write per slot. Burst control and acquisition
are merged into this single update, so no client can write back a copy that
another client has already changed. Because each group has one writer, writes
do not collide.

An assertion in ``ctr_regfile`` checks, for each port and carrier, that a
write-back follows each update read within ``LOOP_BOUND`` (20) cycles, and that
no second update read of that carrier on that port comes before the write-back,
except in the cycle of the write itself, where the bypass applies. For port 2
the write-back is that of the control group, and a further assertion checks
that the acquisition group of a carrier with a port-2 update in flight is
written only by that write-back. Each group must be written in at most one
entry a cycle, which is asserted too. At the top level an assertion checks that
a slot write-back and a register-port write never meet on port 2, and that the
acquisition group is written by a slot only with that slot's write-back.

The result record of a burst takes ``seed_phase[23:8]`` of its carrier in the
cycle of the slot's port-2 write-back. No read port holds that carrier then, so
the register file gives these 16 bits through a multiplexer without a read
register, with the same-cycle bypass from an acquisition write.

Whatever a slot needs from another group must be written by then. In
particular, the port-2 write-back of a slot comes no later than the port-1 read
of the next slot of the same carrier, which is the seed deadline derived in
`Acquisition and the seed deadline`_.

Register-port accesses to an entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port reads entries (``ENTRY``) and posts seeds (``SEED_POST``)
through port 2, in accesses that do not wait for a slot of their carrier. An
access reads the entry in a cycle t in which:

* no slot reads port 2, and
* no port-2 update of its carrier is in flight. An update is in flight from its
  read until its write-back, and a write-back in cycle t counts as done because
  of the bypass.

An ``ENTRY`` read returns the entry as read in t. A seed post writes the
acquisition group in the first cycle from t+1 on in which no slot write-back of
port 2 is due and no port-2 update of its carrier is in flight. It writes back
the accumulated fields (``acq_first``, ``acq_prev``, ``acq_sum_a`` and
``acq_sum_d``) as it read them. If a slot writes the carrier's acquisition group
while the post waits, the post takes those fields and ``seq`` from that
write-back instead. A slot read of the carrier in the cycle of the post's write
sees the post through the bypass.

Slot reads of port 2 come at least two cycles apart, and each slot writes back
19 cycles after its read. The longest wait therefore comes when an access starts
to wait in the cycle in which its carrier's slot reads port 2. The write-back of
that update counts as done 19 cycles later. If another slot reads port 2 in that
cycle, an input bubble has put the later slots on the other parity, so the
carrier's next read comes at least two cycles after its write-back and the
following cycle is free. A read is thus made at most 20 cycles after the access
starts to wait. A seed post writes in the cycle after its read unless a slot
writes back then. In that case, if the carrier's next slot also reads port 2 in
that cycle, the post waits for that update's write-back, 19 cycles later, and
writes in the cycle after it, which carries no write-back because no slot
starts one cycle after another. Otherwise it writes one cycle later. A seed post
thus writes at most 21 cycles after its read. From the cycle in which the core
starts to wait, an ``ENTRY`` read waits at most 20 ``clk`` cycles and a seed
post at most 41, for any input pattern and from 10 to 12 carriers. With no
samples arriving both are made at once. The port-0 and port-1 updates in flight
do not hold an access back. An entry read is a snapshot, and a seed post
computes its sequence value from the acknowledge that a carrier-loop update in
flight will write (`Acquisition and the seed deadline`_).


Pipeline and loop budget
------------------------

The carrier and timing loops each take at most ``LOOP_BOUND`` = 20 cycles from
the register-file read of a carrier to its write-back. At full rate the next
read of the same carrier comes ``2*CARRIERS`` cycles later, which is 20 cycles
at ten carriers and more with 11 or 12 carriers or with input bubbles. A
write-back at 19 cycles therefore lands one cycle before the next read, and one
at 20 cycles lands in the cycle of that read and reaches it through the bypass.
No loop stalls.

A pipeline stage at the slow corner has 6.667 ns less 0.225 ns of setup
uncertainty, about 0.45 ns of clock-to-output and about 0.35 ns of setup for a
scan flop, which leaves about 5.6 ns. With 5% OCV about 5.3 ns remain for logic
and wire (estimate, from the slow-corner library). This holds one 16-bit
multiply or one table lookup a stage. The loop bound is counted in cycles, so
the grade does not change it. The carrier loop is the longest, and its
planned split is given below. The total is binding and the split is a starting
point.

.. list-table:: Carrier loop budget
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycles
   * - Register-file read, bypass and transport
     - 2
   * - Sine table lookup and quadrant mapping
     - 1
   * - Complex multiply and rounding
     - 2
   * - Converter: fold, normalization, coarse reciprocal and multiply,
       arctangent, X1 and Y1, fine reciprocal and two multiplies, final
       multiply, sum and unfold
     - 10
   * - Phase detector
     - 1
   * - Loop filter and NCO update
     - 2
   * - Write-back
     - 1
   * - Spare
     - 1
   * - Total
     - 20

The timing loop (read, history select, Farrow, Gardner detector, loop filter
and write-back) is shorter and has the same bound. So has the port-2 update,
which includes acquisition's update of its sums.

Slot pipeline schedule
~~~~~~~~~~~~~~~~~~~~~~

The offsets below count cycles from the start of a slot, the cycle in which its
sample is accepted at the pins. The bounds on the right are derived in this
document.

.. list-table:: Slot pipeline offsets
   :header-rows: 1
   :widths: 40 12 48

   * - Event
     - Offset
     - Bound
   * - Port-0 read (timing loop), R0
     - 2
     -
   * - Port-2 read (burst control, acquisition), R2
     - 3
     - At most R0 + 1, so that the timing loop sees the burst state of the
       previous slot through the bypass
   * - Preamble capture write
     - 6
     -
   * - Port-1 read (carrier loop), R1
     - 7
     - At least R2 + 1
   * - Mid-symbol interpolant
     - 8
     - One cycle before the on-time interpolant
   * - On-time interpolant
     - 9
     -
   * - Converter input, acquisition (raw on-time interpolant)
     - 11
     - One cycle before the tracking input
   * - Converter input, tracking (derotated symbol)
     - 12
     -
   * - Port-0 write-back
     - 16
     - At most R0 + 19 (here R0 + 14)
   * - Port-2 write-back
     - 22
     - R2 + 19
   * - Push into the symbol queue, P
     - 23
     - At most 31
   * - Port-1 write-back
     - 24
     - At most R1 + 19 (here R1 + 17)

Acquisition takes the acquisition group from the carrier loop's port-1 read.
That read falls inside the slot's own port-2 update, in which nothing else
writes the acquisition group, so it sees the same fields as the port-2 read and, for the seed
acknowledge, the value that the previous slot's carrier loop wrote back. The
seed posted at offset 22 is five cycles ahead of the port-1 read of the
carrier's next slot at ten carriers.


Datapath arithmetic
-------------------

All shifts written ``>>>`` are arithmetic and round toward minus infinity.
Rounding is half-up at the derotator and truncation elsewhere. The
constants named here are in ``ctr_pkg`` and are set in the model.

Interpolator
~~~~~~~~~~~~

The Farrow interpolator is piecewise parabolic with alpha = 1/2. With taps
``s[-1]``, ``s[0]``, ``s[1]``, ``s[2]`` and ``m = mu``, it interpolates between
``s[0]`` and ``s[1]`` separately for I and Q::

   V2 = s[-1] - s[0] - s[1] + s[2]
   V1 = -s[-1] - s[0] + 3*s[1] - s[2]
   a  = (V2 * m) >>> 16
   b  = ((a + V1) * m) >>> 17
   y  = s[0] + b                      14-bit signed, does not overflow

Timing loop
~~~~~~~~~~~

The Gardner detector takes the previous on-time interpolant, the mid-symbol
interpolant and the on-time interpolant of the slot::

   e_raw     = (prev_i - on_i)*mid_i + (prev_q - on_q)*mid_q
   e_t       = e_raw >>> TIMING_ERROR_SHIFT
   tint_next = tint + (e_t >>> TIMING_KI_SHIFT)
   delta     = tint_next + (e_t >>> TIMING_KP_SHIFT)
   pos       = base*65536 + mu + delta
   base_next = pos >> 16, clamped to 2..5
   mu_next   = pos & 0xFFFF
   tlock     = tlock + ((min(|e_t|, 65535) - tlock) >>> 4)

A carry out of ``mu`` thus moves the base point up by one sample and a borrow
moves it down. In the first slot of a burst (preamble index 0) the slot
interpolates with ``base = 3``, ``mu = 0x8000`` and ``tint = 0``, stores its
on-time interpolant as ``prev`` and makes no update. Outside the preamble and
data states the timing group is held.

Derotator
~~~~~~~~~

The NCO phase has 24 bits. The quarter-wave table holds
``T[k] = round(4095*sin((k + 0.5)*pi/512))`` for k = 0 to 255, as 12-bit
unsigned values. With ``k = phase[21:14]`` and quadrant ``q = phase[23:22]``:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - q
     - s
     - c
   * - 0
     - ``T[k]``
     - ``T[255-k]``
   * - 1
     - ``T[255-k]``
     - ``-T[k]``
   * - 2
     - ``-T[k]``
     - ``-T[255-k]``
   * - 3
     - ``-T[255-k]``
     - ``T[k]``

The derotated symbol has 14-bit signed parts::

   zI = (yI*c + yQ*s + 2048) >>> 12
   zQ = (yQ*c - yI*s + 2048) >>> 12

The registers of ``c``, ``s`` and the interpolant at the multiply's inputs load
only with the on-time interpolant and hold through the mid-symbol interpolant
and the free cycles, so the multiply switches once a slot. The raw register
that the acquisition converts takes the on-time interpolant from the same
input register.

Converter
~~~~~~~~~

``ctr_rect_to_polar`` takes x and y as 14-bit signed values and gives a 16-bit
angle in fractions of a turn (0 on the positive x axis, counter-clockwise) and a
14-bit magnitude. It uses the coarse-and-fine method of Fu and Willson: octant
fold, normalization, coarse reciprocal table and multiply, arctangent table, X1
and Y1, a fine stage with one Newton-Raphson step on a second copy of the
reciprocal table (two multiplies), a final multiply, sum and unfold. The
separate copy of the table lets it accept one conversion a cycle. Inputs
presented in cycle t give registered outputs in cycle t + ``CONVERTER_LATENCY``
(10 at most). The angle is within one LSB of exact for all inputs except
(0, 0), which gives angle 0 and magnitude 0. The integer algorithm and the
definition of the magnitude are those of the model, and an exhaustive sweep of
all inputs shows the one-LSB bound.

From release 2.1 the raw on-time interpolant is converted only in acquiring
slots, the only slots whose raw conversion is used. The derotator carries burst
control's ``acquire`` flag, taken with ``acquire_slot``, through a one-bit
pipeline of four flops to the free converter cycle. In the free cycle of any
other slot, and in cycles with no slot, the converter is given the derotated
register, which still holds the previous slot's symbol, so the converter's
datapath does not switch. Neither the carrier loop nor the acquisition uses the
conversion of such a cycle.

The converter also has a ``valid`` input, which the derotator asserts in the
cycle of every slot's tracking input and in the free cycle of an acquiring
slot. The bit travels beside the nine stages through flops that are clocked in
every cycle and reset with the core, and each stage is clocked through a gate
opened by the bit of the cycle in which it loads. A stage and the output
therefore hold the last conversion in use, and the latency is unchanged. In a
slot that does not acquire, the acquisition's raw angle is an older
conversion, which it does not use.

Carrier loop
~~~~~~~~~~~~

The phase detector works on the angle ``a`` of the derotated symbol::

   QPSK:  e = (a & 0x3FFF) - 0x2000
   8PSK:  e = ((a + 0x1000) & 0x1FFF) - 0x1000

If ``seq`` differs from ``ack`` when the carrier loop reads the entry, the slot
takes the seed in any burst state. It uses ``phase_used = seed_phase`` and
``freq_used = seed_freq`` and sets ``ack`` to ``seq``. Otherwise it uses the
stored ``phase`` and ``freq``. The derotator uses ``phase_used``. In the data
state the loop then updates::

   freq_next  = freq_used + ((e*256) >>> CARRIER_KI_SHIFT)
   phase_next = (phase_used + freq_next
                 + ((e*256) >>> CARRIER_KP_SHIFT)) mod 2^24
   clock_next = clock + ((|e| - clock) >>> 4)

In the other states no update is made, and the slot writes back
``phase_used``, ``freq_used``, the stored ``clock`` and ``ack``. A seed posted
outside a burst is therefore taken at once and held until the next data
symbol.


Acquisition and the seed deadline
---------------------------------

In preamble slots the converter also converts the raw on-time interpolant,
before derotation, in the free converter cycle of the slot, one cycle ahead of
the tracking conversion. Acquisition sits beside the converter and keeps its
sums in the acquisition group. With the preamble quadrant ``q_k`` (bits
``2k+1:2k`` of ``PREAMBLE_QUADRANTS``) and the converted angle ``a_k`` of
preamble symbol k::

   phi_k = (a_k - (2*q_k + 1)*0x2000) mod 2^16

   k = 0:   acq_first = acq_prev = phi_0, acq_sum_a = acq_sum_d = 0
   k >= 1:  d = sext16(phi_k - acq_prev)
            acq_sum_d += d
            acq_sum_a += sext16(phi_k - acq_first)
            acq_prev   = phi_k
   k = 32:  after the update above
            seed_freq  = (acq_sum_d << 3) mod 2^24
            seed_phase = ((acq_first << 8) + (acq_sum_a << 3)
                          + 132*acq_sum_d) mod 2^24
            seq        = new sequence value

Acquisition holds a slot in six stages until the raw conversion comes back,
then prepares its sums and registers the acquisition group for the write-back.
These stages and registers are clocked only in acquiring slots. The slot
position and the slot's acquire flag travel beside them in ungated flops, and
each clock gate opens on the position bit and the flag of its cycle. The flag
must stay outside the gated stages, because a flag carried in a gated stage
would be loaded only in acquiring slots and so could never be cleared.

The seed is posted by the port-2 write-back of the slot of the last preamble
symbol, and the first data symbol must already use it. The write-back comes at
R2 + 19 from the start of that slot. The next slot of the carrier starts at
least ``2*CARRIERS`` = 20 cycles later, and its carrier loop reads at R1 from
its start. The seed is therefore in time, with the same-cycle bypass, when
R2 + 19 <= 20 + R1, that is when the port-2 read comes no more than one cycle
after the port-1 read. An assertion checks that each seed is written no later
than the port-1 read of the next slot of its carrier.

A new sequence value, for acquisition and for a host seed alike, is::

   seq_new = (seq == (ack + 1) mod 16) ? (ack + 2) mod 16 : (ack + 1) mod 16

The carrier loop writes back as ``ack`` the ``seq`` that its port-1 read saw,
so the ``ack`` that a carrier's slots leave is known from each port-1 read on.
Each post takes ``ack`` as the carrier's slots before the post leave it, counting
a carrier-loop update still in flight. Acquisition takes ``seq`` and ``ack``
from its slot's port-1 read. Its ``ack`` is the one that the previous slot left,
and its own slot's carrier loop, still in flight at the write-back, will write
the ``seq`` that it read. A host post takes ``seq`` from its own port-2 read,
with a write in the same cycle. For ``ack`` the top level keeps, for each
carrier, the ``seq`` seen by the carrier's last port-1 read, and the post uses
that value even while the update that will store it is in flight. In both cases
``seq_new`` differs from the ``ack`` that the carrier loop reads next, so an
update in flight cannot cancel a seed. The reference model runs the slots one at
a time and posts a host seed between them with the ``ack`` after the carrier's
last slot, and acquisition's seed with the ``ack`` before its own slot, which
are the same values.


Burst control
-------------

Burst control runs in the port-2 update of each slot. Each carrier has a ring
of 16 descriptors in the descriptor memory, at row ``carrier*16 + desc``. The
result of the burst started by the descriptor in row r is written to row r of
the result memory.

.. list-table:: Descriptor word (64 bits)
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 63
     - Valid
   * - 62
     - 8PSK (``mod8``)
   * - 23:12
     - Start round
   * - 11:0
     - Data symbol count
   * - Others
     - Ignored

Depending on the state read from port 2, the slot does the following:

* **Idle.** It reads the descriptor at row ``carrier*16 + desc``. If the
  descriptor is valid, it copies ``mod8``, the start round and the count into
  the entry, writes the same word back with the valid bit cleared, increments
  ``desc`` modulo 16 and enters the wait state. Otherwise it stays idle.
* **Wait.** If ``FRAME_VALID`` is set and the round of the slot equals
  ``start``, this slot is preamble symbol 0. It enters the preamble state and
  is handled as a preamble slot with ``index = 0``. The timing loop sees the
  same condition in its read of the entry and starts the timing of the burst.
  Otherwise the slot stays in the wait state.
* **Preamble.** It captures preamble symbol ``index``, updates acquisition and
  increments ``index``. After symbol 32 it enters the data state with
  ``index = 0``, or ends the burst if the count is 0.
* **Data.** It pushes one soft symbol into the queue and increments ``index``.
  The burst ends in the slot of data symbol ``count - 1``.

At the end of a burst the slot writes the result record, returns to idle and
clears ``hist``. The descriptor of the next burst is fetched in the following
slot of the carrier, so a burst that ends in round r allows the next one to
start in round r + 2 at the earliest. A descriptor whose start round has
already passed waits for that round number in a later frame, or after the
counter wraps.

.. list-table:: Result word (64 bits)
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 63
     - Valid, always 1
   * - 62
     - ``hist``: the base point was clamped in this burst
   * - 61
     - ``mod8``
   * - 60:57
     - Carrier
   * - 56:45
     - Data symbols delivered
   * - 44:29
     - ``seed_phase[23:8]``
   * - 28:13
     - ``clock``, the carrier lock average at the end of the burst
   * - 12:0
     - ``tlock[15:3]``

The valid bit of a record is always 1, and the result memory is not
initialized. In release 1.0 the host can only read the result rows, so a row
that holds a new record reads the same as an old record or as the memory's
power-up contents. The valid bit of a descriptor clears when burst control
fetches it, at the start of the burst, so it does not show the end of the
burst either.

From release 1.1 the host clears result rows. A register write to the high half
of a result row writes zero to the whole row, as described in `Memories`_. The
host clears the result rows of the rings in use after power-up and again after
every core reset before samples resume, and clears a row after it has read the
record in it. From a clear on, a row reads valid only when a record has been
written to it since its last clear. The host polls the high half of a row alone
and reads the low half only after it has seen the valid bit set, because a
record written between a low-half read and a high-half read would give halves
from before and after it. The procedure is given in the Snowcap-CTR interface
document, section Collecting results.


Burst format and timing offset
------------------------------

A burst consists of ``PREAMBLE_SYMBOLS`` = 33 preamble symbols followed by
``count`` data symbols, one per slot of its carrier, with no gaps. Preamble
symbol k lies in quadrant ``q_k`` of the sequence ``PREAMBLE_QUADRANTS`` (the
QPSK point at angle ``(2*q_k + 1)/8`` of a turn). The data symbols are QPSK or
8PSK as the descriptor says. Each slot of an active burst yields one symbol, so
a burst delivers ``count`` soft symbols.

Two bounds keep the on-time point inside the history:

* The on-time instant of preamble symbol 0 lies within half a sample of the
  starting point, that is between ``h[3]`` and ``h[4]`` of the snapshot of the
  first slot.
* The drift over the burst is at most half a symbol, that is one sample. With a
  symbol-rate offset of ``f`` (as a fraction) this reads
  ``(33 + count) * |f| <= 0.5``.

From the history section, the on-time point may range from 2.0 to 6.0 and
starts at 3.5. The first bound places the true instant between 3.0 and 4.0,
and the second adds at most one sample in either direction, giving 2.0 to 5.0.
The low end is reached only at the extreme of both bounds, and the high end
keeps one more sample for the movement of the loop. At 200 ppm a burst may thus
hold 2,500 symbols. A burst of 2,048 data symbols at 200 ppm drifts 0.42 symbol
(0.83 sample). A burst that breaks the bounds is not stalled. Its base point is
clamped and ``hist`` is set in its result record.


Memories
--------

.. list-table:: Memory instances
   :header-rows: 1
   :widths: 22 22 12 44

   * - Instance
     - Wrapper
     - Words
     - Contents
   * - ``u_preamble_mem0`` to ``u_preamble_mem2``
     - ``ctr_sram_256x48``
     - 256 x 48
     - Captured preambles, four carriers a memory
   * - ``u_descriptor_mem``
     - ``ctr_sram_256x64``
     - 256 x 64
     - Burst descriptors, 16 a carrier
   * - ``u_result_mem``
     - ``ctr_sram_256x64``
     - 256 x 64
     - Result records, in the rows of their descriptors
   * - ``u_queue_mem0``, ``u_queue_mem1``
     - ``ctr_sram_256x32``
     - 256 x 32
     - Soft-symbol queue, 512 words

The macros are ``RM_IHPSG13_1P_256x48_c2_bm_bist``,
``RM_IHPSG13_1P_256x64_c2_bm_bist`` and ``RM_IHPSG13_1P_256x32_c2_bm_bist``,
and inside each wrapper the macro instance is ``u_macro``. ``A_BM`` is tied to
all ones, ``A_DLY`` is tied high and the BIST inputs, ``A_BIST_CLK`` included,
are tied low. A wrapper has the ports ``clk``, ``scan_mode``, ``block``,
``enable``, ``write``, ``address``, ``write_data`` and ``read_data``. While
``block`` is high, ``A_MEN``, ``A_WEN`` and ``A_REN`` are held off. The read data is
registered in the wrapper by one flop stage at the macro, with no logic between
``A_DOUT`` and that flop, and it is valid ``MEMORY_READ_LATENCY`` = 2 cycles
after the request. The data registers are not reset. The macro output changes
only at the clock edge of a read, so from release 2.1 the read register is
clocked through a gate opened by a flop that holds the read enable of the cycle
before. It loads only in the cycle after a read and holds in every cycle the
value that a register clocked in every cycle would hold.

The macros read in about 5.3 ns at the slow corner. With 5% OCV this becomes
5.57 ns, and with 0.225 ns of uncertainty and about 0.35 ns of setup for the
scan flop about 0.52 ns remain at 6.667 ns for the wire to the flop and the
clock skew between macro and flop (estimate, from the macros' slow-corner
Liberty model).
This is why the flop sits beside the macro. The macro inputs need up to about
0.85 ns of hold at the slow corner, so hold repair adds delay on the address,
data and enable nets.

Preamble capture writes the word ``{h[6], h[7]}`` of the slot snapshot
(``h[6]`` in bits 47:24, ``h[7]`` in bits 23:0) for preamble symbol k, 0 to 32,
into preamble memory ``carrier >> 2`` at row ``(carrier & 3)*64 + k``. Each
carrier has 64 rows, of which 33 are used. The map holds 12 carriers in the
three memories, so it covers the whole range of ``CARRIERS``.

The queue spreads its 512 words over ``u_queue_mem0`` and ``u_queue_mem1``
with at most one write and one read every two cycles, on alternate cycles, so
the two single-port memories carry the full output rate. Its layout is internal
and not visible at the register port.

Core accesses have priority over the register port. A register access to a
memory waits for a cycle in which the core does not use that memory. Burst
control reads the descriptor row of an idle carrier in each of its slots. From
that read until the write-back of a consumed word, a register write to the same
row waits, so no register write to the row can fall between the two. Other
register accesses to the descriptor memory take any cycle that burst control
leaves free, which is every other cycle at full rate with every carrier idle. A 64-bit descriptor is written by two register transfers. The
low half is held in a register and the whole word is written with the high
half, so burst control cannot fetch half a descriptor.

From release 1.1 a register write to the high half of a result row clears the
row, and the written data is ignored. A register write to the low half of a
result row has no effect, as in release 1.0. The register port's memory-write
term, which in release 1.0 covers high-half writes to the descriptor window,
covers high-half writes to the descriptor and result windows in one term, so
the clear adds no load to the low address bit ``access_address[0]``. That bit
starts the worst setup path of release 1.0, the register port's read path to
the core read data. The result memory's enable and write inputs already take
the register port's write. The top level's data multiplexer in front of the
result memory gives zero in place of the register port's write data, so a
register write writes zero to the whole 64-bit row. The wrapper
``ctr_sram_256x64`` is shared with the descriptor memory and does not change.

The clear takes the result memory's single port as a register read does. It
waits for a cycle in which burst control does not write a record, so a clear
and a record write never share a cycle. They are ordered by cycle, and the
later one stands.


Symbol queue and output
-----------------------

A data slot pushes one 32-bit soft-symbol word into the queue. Pushes are at
least two cycles apart. The queue delivers the words in slot order through an
output register with valid/ready. The register is loaded only while it is
empty, so a word taken in cycle t is followed by the next word in cycle t+2 at
the earliest, and the decoder gets at most one word every two cycles even with
``out_ready`` held high. That is the highest rate of the pushes, so the queue
still drains as fast as it fills. The word
format is given in the Snowcap-CTR interface document, section Soft-symbol
output.

The queue holds ``QUEUE_WORDS`` = 512 words. It raises ``almost_full`` when its
level reaches ``QUEUE_WORDS - QUEUE_MARGIN`` (496), and
the top holds ``in_ready`` low while ``almost_full`` is set. The margin of 16
words must hold each symbol that is not yet counted when ``almost_full`` rises.
In the worst case a symbol is counted only when it is pushed, P cycles after
its slot starts, and ``in_ready`` follows ``almost_full`` two cycles later,
since the input unit registers the flag before it registers ``in_ready``. The
uncounted symbols then come from slots that started within the last P + 2
cycles, and since slots start at least two cycles apart there are at most
(P + 2)/2 of them, rounded up. The margin therefore holds for P up to 30
cycles. A symbol counted earlier, for example when its slot enters the data
state, only widens the margin. The carrier loop budget places the push about
16 cycles after the port-1 read, so the bound allows the port-1 read up to
about 14 cycles after the start of the slot.

From release 2.3 the register port keeps the sticky status bit ``THROTTLED``
(``STATUS`` bit 2), which records that the queue has held the input back. It
takes two flops on ``clk`` in ``u_reg_port``. ``throttle_seen`` loads the
almost-full condition, a ``queue_level`` of ``QUEUE_WORDS - QUEUE_MARGIN`` = 496
words or more, in every cycle. ``throttled`` loads ``throttle_seen`` or its own
value, and its own value is dropped in the cycle in which the core decodes a
register write of ``STATUS`` with bit 2 set. A set in the cycle of a clear
therefore wins, as it does for ``TAG_MISMATCH``. The two clears are decoded from
their own data bits, so a write of 1 to bit 0 clears only ``TAG_MISMATCH`` and a
write of 1 to bit 2 only ``THROTTLED``. A core reset clears both flops, and a
register-port reset does not reach them.

The input unit passes ``almost_full`` through a register of its own
(``almost_full_held``) before it registers ``in_ready``, so ``in_ready`` falls
two cycles after ``almost_full`` rises. ``throttled`` is set on the same edge,
and the bit reads 1 from the first cycle in which the queue holds ``in_ready``
low. A clear leaves it set while ``in_ready`` is still held low in the next
cycle. ``STATUS`` reads return ``throttled`` in bit 2, which release 2.2 reads
as 0.


Register-port crossing
----------------------

The host side of the register port runs on ``reg_clk`` with a four-phase
handshake, described in the Snowcap-CTR interface document. Inside the block
the register side captures the address, write flag and write data into holding
registers and raises an internal request. The holding registers do not change
while the internal request is high. They, the core's copies of them and the
read data register are each clocked through a gate opened by their own load,
described in `Clock gating`_. The request crosses into the core through a
``ctr_sync`` synchronizer. The core makes the access when its memory or
register-file window comes, loads the read data into a holding register and
raises an internal acknowledge, which crosses back through a second
``ctr_sync``. The read data stays unchanged while the internal acknowledge is
high. The two phases of the return to idle cross the same way.

A third ``ctr_sync`` carries a core-side idle flag to the register side. The
flag is high when the access state machine of the core is idle and its
acknowledge is low. The register side raises a new internal request only after
it has seen this flag high through its synchronizer, whose flops are cleared by
the register-port reset. An acknowledge still on its way from an earlier access
cannot therefore be taken for the acknowledge of a new one after either reset.
The core abandons an access that is still waiting for its window when the
synchronized request falls. An access that the core has already made is
completed on the core side, with or without an acknowledge reaching the host.

An access to the descriptor memory waits for a cycle that burst control leaves
free. At the full rate a slot of an idle carrier reads the memory in its cycle 5
and writes a consumed descriptor back in its cycle 8, between the reads of the
next two slots. A carrier that has consumed a descriptor fetches no more until
its burst ends, so in a round in which every carrier consumes one the memory is
busy for at most 2 x ``CARRIERS`` - 2 cycles in a row (18 at ten carriers). A
high-half write to the row being fetched is held back two cycles more. From the
``reg_clk`` edge that launches the request, the request's synchronizer (two
``clk`` cycles), the decode (two), the grant cycle, that wait and the read
latency (two, none for a write) take at most 25 ``clk`` cycles. The acknowledge's
synchronizer and register add two to three ``reg_clk`` cycles, so ``reg_ack``
rises at most 12 ``reg_clk`` cycles after the launch at 7.5 ns and 11 at
6.667 ns. The launch comes at the first ``reg_clk`` edge after ``reg_req`` rises,
or, while the core is still closing the previous access, up to five ``reg_clk``
cycles after ``reg_ack`` fell. A host that raises ``reg_req`` as soon as
``reg_ack`` has fallen is therefore acknowledged within 17 ``reg_clk`` cycles at
7.5 ns and 16 at 6.667 ns, and 18 and 17 with 11 or 12 carriers.


Resets
------

Each clock domain has a separate active-low reset, ``rst_n`` for the core and
``reg_rst_n`` for the register port. Each passes through a ``ctr_reset_sync``
of three flops, which asserts and releases the reset of its domain on a clock
edge. The clock must therefore run while the reset is applied, and the reset
must be held low for at least three cycles of its clock, the depth of the
synchronizer. A shorter pulse can end before the domain's logic has seen it,
and a register-port reset of one or two cycles can then hand the host the
acknowledge and data of the access that it was meant to abandon. In ``scan_mode`` both
synchronizers pass the reset straight through.

The following registers are not reset and keep their values through a reset of
either domain:

* the address, write flag and write data held on the register side,
* the read data held on the core side,
* the low half of a descriptor held for the next high-half write,
* the read-data registers of the memory wrappers.

A transfer that completes across a reset of one side therefore carries the
values it started with. The outcome at each phase of a register access is given
in the Snowcap-CTR interface document, section Resets.

Core reset
~~~~~~~~~~

The core reset synchronizer raises the memory block signal one cycle before the
core reset asserts and releases it with the reset. The block signal forces the
enables of all seven macros off, so no SRAM input changes between two clock
edges when the reset asserts, and the contents of the memories survive a core
reset. In ``scan_mode`` the block signal is held low.

A core reset clears the stream position, the round counter, ``FRAME_VALID``,
``TAG_MISMATCH``, the sample histories, all register-file entries, the seed
staging registers, the queue and all samples and symbols in flight, and from
release 2.3 ``THROTTLED`` and its flag register. The memory writes of slots
that the reset cuts off may or may not be made. A descriptor whose write-back
is lost stays valid, and a preamble or result row written by
a slot of the last two rounds before the reset is undefined. All
carriers are then idle with ring index 0. The core side of the register port
stays idle during the reset. The first sample accepted after the reset sets the
stream position, and no burst starts before the first frame start.

From release 1.1 the host clears the result rows of the rings in use after
each core reset, before samples resume, as after power-up. A result row
written by a slot of the last two rounds before the reset is then undefined
only until that clear, and a record from before the reset is not taken for a
new one.

From release 1.1 the register port's memory grant is gated by the memory
block signal, so no register access to a memory is granted in the cycle in
which the block signal is high and the core reset has not yet asserted. Such
an access is made after the reset ends and is then acknowledged. Release 1.0
does not gate the grant. It can grant a register access to a memory in that
cycle, and the access is not made because the macro enables are held off. For
a memory write the acknowledge flop is still set on the edge at which the
reset asserts and is cleared by the reset a reset-tree delay later. In the
netlist that pulse can reach ``reg_ack``, so release 1.0 can acknowledge a
descriptor high-half write that was not made. From release 1.1 an assertion
in ``snowcap_ctr`` checks that no memory grant is given while the block signal
is high.

Register-port reset
~~~~~~~~~~~~~~~~~~~

A register-port reset returns the register side of the handshake to idle and
clears its synchronizers. The core sees the internal request fall and returns
to idle as described in `Register-port crossing`_. The core is not otherwise
affected.


Scan and modes
--------------

The block has two modes, functional (``func``) and scan shift (``shift``).
Scan is full, with eight chains shifted at 25 MHz. Chains 0 to 6 are on
``clk`` and chain 7 is on ``reg_clk``, with ``scan_in[n]`` and ``scan_out[n]``
at the ends of chain n. ``scan_mode`` is static and high in test. It makes the
clock gates transparent through their test enable (``SCE`` of
``sg13g2_slgcp_1``) and bypasses the reset synchronizers. ``scan_en`` selects
the scan path. Scan flops replace the flops after the floorplan, and the
chains are stitched by location after the first global placement. No chain ends
on the first stage of a synchronizer, and none starts or ends on a spare flop
(see `Spare cells`_). In the RTL ``scan_out`` is tied low until
the chains are stitched.


Releases
--------

Release 1.0 closed the block at 7.5 ns. Release 1.1 added the host's clear of
result rows and the memory grant gated by the block signal, described in
`Burst control`_, `Memories`_ and `Core reset`_, as an ECO on the routed
database of release 1.0 that added no flop. Both are built from commit
da23b42, where the changes are patches in ``eco/`` applied to a copy and the
ECO has its own sign-off configuration with a ``[frozen]`` table.

Release 2.0 is a new base layout at the 150 MHz grade, built from RTL. Its
function is release 1.1's, with the patches folded into the RTL, testbench and
model, so everything above describes it. The floorplan, macro places, pins,
power grid and feed points are release 1.0's, and placement, clock trees,
repair and routing are run again against 6.667 ns. Its sign-off configuration
keeps the block's name and limits, and its own goals hold the core clock
period to at most 6.667 ns and the workload's throughput to at least
74.99 Msym/s.

Release 2.1 brings the 150 MHz grade within release 1.1's power budget: at
most 88.9 mW at the workload, at the typical corner over the throughput's
window, held by a goal of the configuration beside the period and throughput.
Its function, testbench and model are release 2.0's. Registers that load
seldom, the acquisition's stages outside acquiring slots, the slot stages in
the cycles that carry no used value and the converter's stages in free cycles
whose conversion is unused are clocked through gates, as the sections on each
unit describe, and the acquisition's fields form a fourth field group of the
register file. The floorplan, macro places, pins, grid, feed points and
decoupling are release 2.0's.

Release 2.2 is release 2.1 with spare cells for metal-only changes, described
in `Spare cells`_: a new base layout built by the main flow from release 2.1's
frozen RTL (28a1910), with its testbench, model, floorplan, macro places, pins,
grid, feed points, decoupling and targets. The RTL does not change.

Release 2.3 adds the status bit ``THROTTLED``, described in `Symbol queue and
output`_, as a metal-only change on release 2.2's routed layout, made from its
spare cells as `Metal-only changes`_ describes. The change starts from release
2.2's routed database, rebuilt from release 2.2's files and checked against its
DEF and GDS digests, and alters Metal1 to Metal4 and Via1 to Via3 alone. The
base layers, every cell with its place and orientation, the fill, the upper
layers, the ports, pins, outline and the clock tree are release 2.2's. The
abstract is therefore release 2.2's, and only the Liberty models are new. Every
output is release 2.2's in every cycle, except that a ``STATUS`` read returns
``THROTTLED`` in bit 2.

The bit takes two spare flops and the spare gate of their cluster (``b2_23``,
at the band's north-east corner), whose enable is tied high, and a few spare
gates, a multiplexer and buffers. The gate clocks the cluster's four flops in
every cycle. The gate and its four flops draw 34 uW at the workload (run s23),
and the block's power rose from 73.53 to 73.57 mW. The two flops that the change does not use
load their tied-low data and hold the 0 that the core reset gave them. All four
keep their scan enable, reset and chain, so scan shift and capture reach them
as before. The read-back enters bit 2 of the register port's local read data
before it merges with the register-file and memory data, and its select is the
existing decode of ``STATUS``.

As for release 1.1, release 2.2's RTL, model, testbench and constraints stay as
they are, and the change's RTL, model, testbench and constraints are patches in
``eco/`` that make applies to a copy. The change has its own sign-off
configuration with the same limits and the main line's goals of period,
throughput and power. Its own goals allow no cell to be added, removed, resized
or moved and at most 40 nets to be rerouted, counted as sign-off counts them
with any neighbour that moved. Its ``[frozen]`` table starts from release 2.2's
routed layout and lets only the layers above change. Equivalence is checked
between the changed layout and the synthesized patched RTL.

Release 3.0 recovers area. It is a new base layout built from RTL in a die of
at most 2.72 mm2, 15% smaller than the 3.196 mm2 of releases 1.0 to 2.3. Its
function is release 2.3's, with ``THROTTLED`` folded into the RTL, model and
testbench of the main line, so everything above describes it. The outline is
derived from the die-area limit as `Area and outline`_ describes, in place of
release 1.0's frozen outline and its 52% starting utilization, and the
floorplan check and the sign-off configuration's core goals follow it. The
macro strips keep their scheme at the new length, the pins keep release 2.3's
edges, layers and order at places moved onto the new outline, the register
file's region is sized again for the lower band, and the feed points follow
the smaller die. Each spare cluster has two clock gates, so that a change can
take a gate in any cluster, and the spare grid is derived again for the lower
band.

Every other target stays: the core clock of 6.667 ns at the slow corner with
OCV, hold at the fast corner, at most 88.9 mW at the workload, at least
74.99 Msym/s, bit-exact results, the loop bound, the register-port and shift
clocks, the port budgets, the layers, 3% of static IR drop, the register file's
gating and region, and the spares' bound of 170 um. Release 1.0's twelve bench
runs are run on this RTL as before. A run that reads ``STATUS`` after the queue
has been almost full sees ``THROTTLED`` set, so their check accepts a
difference in bit 2 of a ``STATUS`` read and no other. The abstract is new, with the
smaller outline and the moved pins.

The first layout, run ar1 (e836f01), met setup by +0.350 ns and hold by +0.080
ns on the flow's own extraction after the timing ECO stage, with no router
violation. Its last global routing left 64 congestion entries, each on
an edge that still had free tracks, against 8 in release 2.2.

Release 3.1 repairs three functional faults of release 3.0 and the timing of
``scan_en`` in one new layout from RTL, in release 3.0's outline. The symbol
queue's output register is loaded only while it is empty (`Symbol queue and
output`_). Register-port accesses to an entry get the windows of
`Register-port accesses to an entry`_, and a host seed post takes the
acknowledge that the carrier's last port-1 read will leave (`Acquisition and the
seed deadline`_). The shift constraints time ``scan_en`` (`Clocking and
constraints`_). The reference model already gave these results and is
unchanged. Every other target of release 3.0 stays, with its outline, pins,
feed points and spare recipe.

A later functional change that adds cells to a routed layout uses the ECO flow
in ``flow/``: the changed RTL is synthesized, its changed logic is copied into
the routed database, unchanged cells keep their places, and only the nets whose
pins change are routed again. A change in the metal and via layers alone is
made from the spare cells, as release 2.3 is.


Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

The die is at most 2.72 mm2. The core is a rectangle of 4:1 aspect in whole
rows of 3.78 um and whole sites of 0.48 um, and the die adds margins of
10.08 um on each side in x and 11.34 um in y. The floorplan takes the most rows
whose die stays within the limit and makes the core's width the whole number
of sites nearest to four times its height.

.. list-table:: Outline by row count
   :header-rows: 1
   :widths: 10 36 30 24

   * - Rows
     - Core (um)
     - Die (um)
     - Die area (mm2)
   * - 214
     - 3,235.68 x 808.92, 6,741 sites a row
     - 3,255.84 x 831.60
     - 2.708
   * - 215
     - 3,251.04 x 812.70
     - 3,271.20 x 835.38
     - 2.733, over the limit

The outline therefore has 214 rows, a core of 2.617 mm2 and a die of
2,707,557 um2. It is sized by the die-area limit and not by a utilization.
Counted as at release 1.0, with every flop at its scan flop's area
(``sg13g2_sdfrbpq_1``, 63.5 um2), the floorplan of run ar1 (e836f01) holds
1.107 mm2 of cells and 0.498 mm2 of macros, which fill 61.3% of the core. The
floorplan check accepts 55% to 70%, because repairs, the clock tree and
decoupling add up to a sixth of the cell area on this kit. The sign-off
configuration holds the core's width and height to this outline and the die to
the limit.

Releases 1.0 to 2.3 share the outline that was fixed at release 1.0's RTL
freeze for 52% utilization at 4:1, from the frozen design's 1.111 mm2 of cells
at scan-flop area and the macros' 0.498 mm2: a core of 3,517.92 by 880.74 um
and a die of 3,538.08 by 903.42 um (3.196 mm2), with the margins above. The
estimate made before the freeze was about 40% low in cell area, mostly in the
converter and the register file's multiplexers. Release 3.0's die is 15%
smaller. From the freeze on, a change of the RTL needs a reason from a report,
a review or a failing test.

Macro strips
~~~~~~~~~~~~

The seven macros lie in two strips along the long edges, with their pin edges
facing the core. The pins of the macros are on one long edge, so the macros of
the north strip are mirrored about the x axis. Each macro is 118.78 um high and
has a keep-out of 20 um, which leaves channels of at least 40 um between
neighbouring macros. The macros block Metal1 to Metal4, and only these channels
carry signals past them on those layers.

.. list-table:: Strips (run ar1)
   :header-rows: 1
   :widths: 16 42 24 18

   * - Strip
     - Macros, west to east
     - x (um)
     - y (um)
   * - North
     - ``u_preamble_mem0``, ``u_preamble_mem1``, ``u_preamble_mem2``
     - 1,376.16 to 3,245.60
     - 701.48 to 820.26
   * - South, west end
     - ``u_descriptor_mem``, ``u_result_mem``
     - 10.08 to 1,619.20
     - 11.34 to 130.12
   * - South, east end
     - ``u_symbol_queue.u_queue_mem0``, ``u_symbol_queue.u_queue_mem1``
     - 2,271.84 to 3,145.44
     - 11.34 to 130.12

The preamble memories (596.48 um wide, 40 um apart) end at the core's east
edge, to within the site grid. The descriptor and result memories (784.48 um)
start at its west edge, and the queue memories (416.64 um) end 100.32 um short
of its east edge, where the decoder pins lie. Macro places are snapped to the
sites, so a channel can be up to 0.32 um wider than 40 um.

The logic sits in the band between the strips and in the free ends of the
strips: north-west of the preamble memories, between the result and queue
memories, and east of the queue memories. Between the keep-outs the band runs
from y = 150.12 to 681.48 um, 531.36 um high against 603.18 um in releases 1.0
to 2.3. It holds 1.719 mm2, and with the free ends the rows hold 1.997 mm2. The
cells of run ar1 at scan-flop area would fill the band alone to 64% and all the
rows to 55%.

Placement along the band
~~~~~~~~~~~~~~~~~~~~~~~~

Along the band the order follows the data from west to east:

* the register port and burst control, above the descriptor and result
  memories,
* the input stage and the timing loop, below the channelizer pins on the north
  edge west of the preamble strip,
* the register-file region, across the height of the band in the middle of the
  length,
* the derotator, converter and carrier loop east of the register file, with
  acquisition beside the converter under the preamble memories,
* the symbol queue at the east end, above the queue memories, with the decoder
  pins on the south edge east of them.

The register file stays inside its placement region, which the floorplan check
holds. The region spans the band's height and is centred on the core's length.
Its width is the register file's cell area at scan-flop size divided by the
band's height and by a density of 55%. In run ar1 the register file's 11,142
cells take 317,417 um2, so the region runs from x = 1,084.8 to 2,170.6 um.

The density was chosen by global routing. runs ar2 and ar3 repeat run ar1 with the
density alone changed, and the counts below are those of each run's last
global routing, after the repairs. Every edge over its adjusted capacity still
had free tracks, and the flow stops on a real overflow.

.. list-table:: Register-file region density
   :header-rows: 1
   :widths: 10 14 28 24 24

   * - Run
     - Density
     - Region, x (um)
     - Congestion entries
     - Edges over adjusted capacity
   * - ar2
     - 50%
     - 1,030.1 to 2,224.8
     - 187
     - 211
   * - ar1
     - 55%
     - 1,084.8 to 2,170.6
     - 64
     - 68
   * - ar3
     - 60%
     - 1,129.9 to 2,125.4
     - 212
     - 251

The three full-entry read buses run from the register file west to the timing
loop, locally to the carrier loop and west to burst control. The preamble
capture word is taken from the slot snapshot as it passes the converter, so
the capture writes start beside the preamble strip. Transfers over more than
about 600 um are registered at both ends, within the transport cycles of the
loop budget.

Pins
~~~~

The 166 signal pins keep release 2.3's edges, layers and order along each edge.
Their places are derived from release 2.3's abstract (3a3b31a) for the current
outline by ``make flow-pins``:

* north pins keep their x, since they lie west of the preamble strip, which
  moved 282.24 um west with the east edge,
* south pins keep their distance from the east edge, so their x moves by
  -282.24 um,
* west pins are scaled from release 2.3's band (y = 150.12 to 753.30 um) into
  the current one (150.12 to 681.48 um), on the Metal3 track grid of 0.42 um
  and at least two tracks apart. ``clk``, for example, moves from
  y = 411.18 to 381.78 um.

The floorplan check compares the order of the pins along each edge with
release 2.3's.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 10 30 8 10 42

   * - Edge
     - Interface
     - Pins
     - Layer
     - Place, pin centres (um)
   * - North
     - Channelizer (``in_*``)
     - 31
     - Metal2
     - x = 256.80 to 981.60, west of the preamble strip
   * - South
     - Decoder (``out_*``)
     - 34
     - Metal2
     - x = 3,165.60 to 3,203.04, east of the queue memories
   * - West
     - Register port, clocks, resets and scan
     - 101
     - Metal3
     - y = 152.04 to 678.72, within the band

Spare cells
~~~~~~~~~~~

The block carries spare cells, so that a fault found after tape-out can be
mended in the metal and via layers alone. The changes that a block like this
gets are a few gates in a decode, an enable or a status term, a register bit
with its write enable and read-back, a changed multiplexer select, and the hold
and slew repairs that follow them. The spares are therefore grouped in
clusters, each with two gated pairs of flops and a mix of small gates.

.. list-table:: One spare cluster
   :header-rows: 1
   :widths: 22 24 8 14 32

   * - Kind
     - Cell
     - Count
     - Inputs
     - Use
   * - Clock gate
     - ``sg13g2_slgcp_1``
     - 2
     - enable tied low
     - clock of two of the cluster's flops, opened by a change that uses them
   * - Flop
     - ``sg13g2_sdfrbpq_1``
     - 4
     - data tied low
     - register bits, the design's scan flop, two behind each gate
   * - NAND2, NOR2
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 6, 6
     - tied high, low
     - decode and enable terms
   * - Inverter
     - ``sg13g2_inv_1``
     - 4
     - tied low
     - polarity
   * - AOI21, OAI21
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 2, 2
     - tied low
     - a term added to an existing one, a write enable with a hold path
   * - XOR2
     - ``sg13g2_xor2_1``
     - 2
     - tied low
     - a compare or an inverted bit
   * - MUX2
     - ``sg13g2_mux2_1``
     - 2
     - tied low
     - a changed select, a read-back
   * - Buffer
     - ``sg13g2_buf_4``
     - 2
     - tied low
     - slew and load repair on a rerouted net
   * - Delay cell
     - ``sg13g2_dlygate4sd3_1``
     - 2
     - tied low
     - hold repair, the cell that the flow's hold repair uses most
   * - Tie-low, tie-high
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 6, 2
     - none
     - at most 8 tied inputs each, the library's fanout limit

A cluster holds 42 cells on 170.88 um of row, 645.9 um2. The spare flops are of
the type that the design uses, clocked through gates of the design's type whose
enable is tied low and whose test enable is ``scan_mode``, like every other
gate. Gate 0 clocks flops 0 and 1, and gate 1 clocks flops 2 and 3. A change
can take one gate with its two flops and leave the cluster's other gate free
for the next change. Each spare flop takes ``scan_en`` and the core domain's
synchronized reset like every functional flop, and only its data input is tied,
so it shifts in its chain and a change that uses it gets a tested, reset
register. Every input of the other spares is tied, and their outputs are left
open. Six tie-low cells hold the 48 low inputs (the gates' enables, the flops'
data and the logic spares but the NAND2) and two tie-high cells the 12 NAND2
inputs, so a change finds a constant of either value in every cluster. The ties
and the logic spares are marked do-not-touch, so that repair never removes,
resizes or splits them. The gates and the flops are left free, since the tree
builder stops on a clock sink that it may not touch.

A cluster is laid in five rows of 42.24 um: the two gates side by side in the
middle of the middle row, and the other cells in the four quadrants around
them, with a flop in each outer corner. Each gate's flops lie on its own side,
so that its gated clock stays short. The instances of any other kind go round
the quadrants, a pair on a diagonal, so that from every direction some
instance of each kind is about as near as the cluster's centre.

The clusters lie on a grid over the band and along the free ends of the macro
strips, derived from the band that the floorplan gives. The band's length is
divided into whole pitches p of at most 160 um, and its three rows of clusters
are staggered by half a pitch, with the middle row at whole pitches from the
west edge. With a band of height H, rows s = (H + p/2)/3 apart and the outer
rows s/2 - p/4 from the band's edges, a site on an edge and a site midway
between two rows are equally far from the nearest cluster's centre, s/2 + p/4.
The outer rows stop half a pitch short of the band's ends, so each gets one
more cluster at each end. Each free end of a strip gets one row of clusters at
its middle height, spaced at no more than the pitch. Release 2.2's band of
603.2 um gave rows 227.7 um apart and 73.9 um from the edges, 153.9 um from
such a site to a centre, and 89 clusters. The grid of release 3.0's band,
531.36 um high, is derived again by the same rule, and its rows, clusters and
places are those of the spare map in the integration notes. The spares are
made after the floorplan, so the starting utilization does not count them.

No standard-cell site of the core lies farther than 170 um (Manhattan, site
centre to cell centre) from a spare of each kind. For the gates the bound must
also hold over the remaining gates with any one gate taken away, so that a
change can take a gate of any cluster. A site of the band lies at most
s/2 + p/4 from a cluster's centre and a site of a free end less, and the cells
of a cluster lie up to 21 um and 9 um from its centre.

The register file's region fences out every cell outside its group, so a
cluster whose centre lies in the region joins the region's group, and one that
would straddle the region's edge is moved to the side where its centre lies.
Each cluster in the region adds 645.9 um2 to its cells.

Cluster names give their row and column: ``b0`` to ``b2`` are the band's rows
from south to north, ``n0`` the north strip's free end, and ``s0`` and ``s1``
the south strip's free ends from west to east, each with columns numbered from
west to east. A cell is named ``spare_<cluster>_<kind>_<index>``, the gates
``spare_<cluster>_gate_0`` and ``spare_<cluster>_gate_1`` among them, and the
ties' nets ``spare_<cluster>_low_<index>`` and ``spare_<cluster>_high_<index>``.

The clusters are made in the global placement stage, after the first global
placement and before the scan chains are stitched, at their grid points. They
are held there through the timing-driven placement and released to detailed
placement, which legalizes them among the logic. The spare flops join the
chains when these are stitched by place, so the chains stay balanced, and no
chain ends on a spare flop. The clock tree reaches every spare gate. With its
enable low a gate passes no clock, so its two flops draw no clock power, and
the gate's clock pin draws about 3 uW.

In functional operation the spare flops are not clocked and hold the value
that the core reset gave them, and the functional mode's constraints hold
their outputs there. In scan shift their gates are open through the test
enable and they are timed as every other flop. The timer takes a gate whose
enable is tied low as closed whatever its test enable, so the shift mode's
constraints give the spare gates' enable the value that the test enable gives
their latch. The layout times the spare flops as the shift mode clocks them,
so that the tree balances them and their links in the chains get hold repair.
Both constraints select the spares by name, so a change that puts a spare
flop or gate to use must take it out of them.

The spare report (``make checks-spares``, one of the project's own checks)
reads the routed layout and lists each cluster's place and contents. It fails
unless every cluster is complete, every spare logic cell has its inputs tied
and its output unloaded, every spare flop is on a chain with its scan enable,
reset and the gated clock of its gate, each gate clocks its two flops alone,
every spare gate's enable is tied low, every tie holds at most 8 inputs, and
the bound above holds for each kind and, for the gates, with any one gate
taken. The spare map in the integration notes is generated from it.

A metal-only change names the spares that it uses in a list, a CSV file whose
first line is a comment and whose columns are ``instance``, ``cluster``,
``kind`` and ``use``. The report takes it in ``CHECKS_SPARES_USED`` and lists
each used spare with the net on each pin and the loads of each output. It fails
unless every name on the list is a spare of the kind and cluster given, every
input of a used logic spare is off its tie and driven, and every output is
loaded. A used flop takes its data from the design and drives a load beyond the
next flop of its chain, and it keeps its scan enable, reset, chain and gated
clock. Its gate must be in use as well, since a closed gate never clocks it. A
gate is in use when its enable is tied high by a tie-high cell of its cluster
or comes from the design's logic. The flops behind it that the list does not
name stay free and are checked as free flops, clocked in every cycle when the
enable is tied high. Every spare that the list does not name is checked as
before, and a free flop may drive nothing beyond its chain, so a spare that a
change uses but leaves off the list fails. The distance bound is held over the
free spares alone, because a used spare is no longer at hand for the next
change. The spare map gives each used spare's use, and the integration notes
list the used spares. The map depends only on the cells' places and the list,
so release 2.2's layout with the list gives the same map as the changed one.

Metal-only changes
^^^^^^^^^^^^^^^^^^

A metal-only change starts from the patched RTL and the routed layout of the
release that it changes. The patched RTL is synthesized as the base was, and
the base's routed netlist and the synthesized netlist are simulated from the
same random values at their common sources. The registers that the layout lacks
and the endpoints whose values differ give the logic that changes. In half of
the patterns, registers named for the change hold a given value, so that a
changed decode is exercised. For release 2.3 the access address holds
``STATUS``. The values only choose the patch. At sign-off the changed layout is
proved equal to the base's synthesized netlist with the same patch, and to the
patched RTL itself. A whole synthesis of release 2.3's patched RTL built the
timing loop's multiplier anew, and no proof against the layout decided its
products (run q1), so the patched synthesized netlist stands in for it.

The next state of each new register is traced back to existing nets of equal
values, and the logic between them is synthesized onto the spare logic kinds
alone, with every other cell of the library barred. An existing register whose
next state changes, such as a read-back, is mended at one input pin of its
fan-in by a spare multiplexer. The pin lies before the branches that must not
see the change merge in (for a read-back, the register-file and memory data),
and the multiplexer selects the new register's output, or its inverse, where an
existing net is 1. Nets of registers named for the change are not used by the
patch, so they gain no load. For release 2.3 these are the access address
bits, which start the block's worst setup path.

Each cell of the patch is then placed on the free spare of its kind nearest to
the sources of its inputs that keeps its kind within the 170 um bound over the
free spares. The new registers take the flops behind a gate of the cluster
nearest to the patch's sources whose gate can be taken under the same rule, and
that gate's enable moves to a tie-high cell of its cluster. A connection longer
than 250 um gets a spare buffer at its source. The mapped patch is timed on the
base's database, with placement estimates, before any wiring is made.

Only the nets whose pins change are wired, the used spares' former tie nets
included. A new net is routed. An existing net that the patch taps keeps its
wiring and gains a branch on Metal2 to Metal4, and all other wiring is held.
The router would move any wiring that it may route, so in its session every
other net is made special, the tapped nets' old wiring is fixed, and the cut
layers above a tapped net's Metal5 and TopMetal1 wire are blocked but for
windows at its own cuts, so that a branch joins it on Metal4 or below. The
changed nets' wiring is then spliced into a copy of the base's DEF, and the
stage fails unless every other net, the cells and every section outside the
nets are the base's.
Both constraint files select the spares by name, so the change's constraints,
which are part of its patch, leave out by name the used flops from the
functional mode's selection and the used gate from the shift mode's. The list
of used spares is committed beside the spare map as
``views/snowcap_ctr_spares_used.csv``. The next change is mapped onto the
spares that it leaves free, and a change mapped again may take its own listed
spares, so that it gets the same result.


Power grid and layers
---------------------

Signals route on Metal1 to Metal5 and TopMetal1. TopMetal2 belongs to the chip
grid and is not used. The standard-cell rails on Metal1 are strapped by
vertical TopMetal1 stripes, which are also the block's supply pins. Horizontal
Metal5 stripes cross the macros and connect to their vertical Metal4 supply
pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``, the first two on ``VDD``) and to the
TopMetal1 stripes above. The TopMetal1 stripes are 2.2 um wide with one
``VDD`` and one ``VSS`` stripe every 75.6 um, 43 of each over the core.

The block is fed only where the chip grid's TopMetal2 straps cross its
TopMetal1 stripes. The chip must provide horizontal TopMetal2 straps at least
10 um wide over the block, alternating between the nets every 90 um: one
``VDD`` strap every 180 um centred at y = 45 + 180k um and one ``VSS`` strap
every 180 um centred at y = 135 + 180k um, in the block's coordinates, each
with vias to every TopMetal1 stripe of its net that it crosses. A pitch of
180 um per net with 10 um straps takes 11% of TopMetal2 over the block and
leaves the rest to the chip's own routing.

Over the die of 831.6 um, ``VDD`` has five straps and ``VSS`` four. The
``VSS`` strap at y = 855 um would lie above the die, so the top 145 um of the
``VSS`` stripes, under the preamble memories, is fed from the strap at 675 um.
Releases 1.0 to 2.3, 903.42 um high, had five straps on each rail.

.. list-table:: Feed points
   :header-rows: 1
   :widths: 12 40 18 30

   * - Rail
     - Chip straps, y (um)
     - Stripes
     - Feed points
   * - ``VDD``
     - 45, 225, 405, 585, 765
     - 43
     - 215
   * - ``VSS``
     - 135, 315, 495, 675
     - 43
     - 172

The sign-off configuration feeds the grid at exactly these crossings, one point
for each, and reports the drop of each rail.

Static IR drop, measured from the feed points at the workload's power and
with the memories' supply pins included, is at most 3% on each rail. The drop
in the chip grid up to the feed points adds to it and is budgeted by the chip.

Decoupling capacitance is placed before detailed routing in the free sites of
the band and the strip ends, 1 nF in all (``sg13g2_decap_8`` at 35.5 fF and
``sg13g2_decap_4`` at 17.9 fF, small-signal at the typical corner and 1.2 V).
It goes where the router's own drop analysis finds the drop highest. Gaps left
after routing get plain fill only, because decap cells placed after routing can
break Metal1 spacing (M1.b). In run ar1 the cells and macros take 1.761 mm2, 67%
of the core, after routing, and about 0.73 mm2 of the rows are left for
decoupling and fill.


Clocking and constraints
------------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 6.667 ns
     - 40 ns
     - Core
   * - ``reg_clk``
     - 20 ns
     - 40 ns
     - Register port

In ``func`` the two clocks are asynchronous. In ``shift`` the tester drives
both from one edge, so ``reg_clk`` is a clock generated from ``clk`` in phase
with it. There are no divided clocks, and the slot phase is an enable. Timing is closed at the slow corner (1.08 V,
125 C) with 5% OCV, and hold also at the fast corner (1.32 V, -40 C). The
uncertainty is 0.225 ns for setup and 0.05 ns for hold on both clocks.

.. list-table:: Port timing in ``func``
   :header-rows: 1
   :widths: 30 16 18 36

   * - Ports
     - Clock
     - Delay
     - Edge
   * - ``in_*``
     - ``clk``
     - 3.0 ns each way
     - North
   * - ``out_*``
     - ``clk``
     - 3.4 ns each way
     - South
   * - ``reg_*``
     - ``reg_clk``
     - 11 ns each way
     - West
   * - ``rst_n``, ``reg_rst_n``, ``scan_*``
     -
     - Asynchronous or static
     - West

Inputs are driven by ``sg13g2_buf_4`` and outputs drive 20 fF. In ``func``,
``scan_mode`` and ``scan_en`` are held at 0. In ``shift`` ``scan_mode`` is 1,
both clocks run at 40 ns, and each port has 40% of the period as its input or
output budget. ``scan_en`` switches between shift and capture, so it is timed
on ``clk`` with that budget through its buffer tree to the scan-enable pin of
every flop, setup and hold. The ``reg_clk`` tree is about 1.5 ns shorter than
the core's, so a capture on both clocks at one edge would race on the paths
from the register port into the core. These have no hold relation in ``shift``,
and the chip's test patterns capture the two clocks in separate cycles.

In ``func`` each path between the two clocks either enters a two-flop
synchronizer or belongs to a held bus. The held buses are the address, write flag and write
data from ``reg_clk`` to ``clk`` and the read data from ``clk`` to
``reg_clk``. Each crossing has a ``set_max_delay -ignore_clock_latency`` of
6.667 ns, one core period. A held bus is launched no
later than the request or acknowledge that announces it. Its receiver uses it
only after the second flop of the synchronizer has passed that signal on, at
least one full cycle of the receiving clock after the launch, so a bus that
settles within one core period is stable when it is used. The same bound
applies from ``rst_n`` and ``reg_rst_n`` to their synchronizers and, in
``func``, from and to the scan ports. The raw resets are
asynchronous inputs that reach only the first flop of their synchronizer, so
their paths carry no timing requirement. The synchronized resets are timed as
ordinary paths to the reset pins of the flops.

Clock gating
~~~~~~~~~~~~

Registers that load in few cycles are clocked through ``ctr_clock_gate``, one
gate for each group. The register file's groups are gated per entry by their
port's write, the sample histories by an accepted sample of their carrier, and
the slot stages of the timing loop, carrier loop, acquisition, burst control
and interpolator by their slot cycle. From release 2.1 the groups below are
gated by the load condition that the RTL already computes for them. Each holds
in every cycle the value that it held when it was clocked in every cycle,
except the derotator's two registers, which hold the converter's input as
described in `Converter`_, and the converter's stages, which hold the last
conversion in use as described there.

.. list-table:: Groups gated by their load
   :header-rows: 1
   :widths: 34 12 54

   * - Registers
     - Clock
     - Gate opened by
   * - ``u_reg_port``: ``held_address``, ``held_write``, ``held_wdata``
     - ``reg_clk``
     - The launch of an internal request
   * - ``u_reg_port``: ``reg_rdata``
     - ``reg_clk``
     - The synchronized acknowledge of a read, in the request state
   * - ``u_reg_port``: ``access_address``, ``access_write``, ``access_wdata``
     - ``clk``
     - The synchronized request, in the idle state
   * - ``u_reg_port``: ``descriptor_low``
     - ``clk``
     - A register write to the low half of a descriptor row
   * - ``u_reg_port``: ``core_read_data``
     - ``clk``
     - The cycle in which a read's data is taken: a local read at decode, an
       entry read after its grant, a memory read after its latency
   * - ``read_data`` of each memory wrapper
     - ``clk``
     - A flop holding the read enable of the cycle before
   * - ``u_symbol_queue``: ``staged_data``
     - ``clk``
     - A push
   * - ``u_symbol_queue``: each of the four buffer words
     - ``clk``
     - The arrival of a word at that position
   * - ``u_symbol_queue``: ``out_data``
     - ``clk``
     - The load of the output register
   * - ``u_derotator``: ``raw_i``, ``raw_q``
     - ``clk``
     - The cycle before the free converter cycle of an acquiring slot
   * - ``u_derotator``: ``derotated_i``, ``derotated_q``
     - ``clk``
     - The cycle before the tracking conversion of a slot
   * - ``u_converter``: each of the nine stages
     - ``clk``
     - The converter's valid bit of the cycle in which the stage loads

Other slot registers load at the end of one offset of the slot and are read
only in the next offset. From release 2.1 these are clocked through a gate
opened by their unit's slot-position bit of that offset, so with a slot every
two cycles each such gate is open in one cycle of two. The input unit's
capture registers are gated by the capture instead and load only in a slot
that captures. Registers of a unit that load at the same offset share a gate,
which is the slot stage's own where a stage loads at that offset. In the other
cycles such a register holds where it used to follow its inputs, and no reader
takes its value then, neither after a core reset nor outside a burst. The timing loop's
``clamp`` and ``timing_lock`` are taken by burst control at offset 14, and the
lock average in ``wr1_data`` by burst control's result record at offset 24,
both in the cycle after their load. Offsets are those of `Slot pipeline
schedule`_.

.. list-table:: Slot registers gated by their offset
   :header-rows: 1
   :widths: 18 56 26

   * - Unit
     - Registers
     - Load at offset
   * - ``u_timing_loop``
     - ``mid_i``, ``mid_q``
     - 8, the mid-symbol interpolant
   * - ``u_timing_loop``
     - ``product_i``, ``product_q``
     - 10
   * - ``u_timing_loop``
     - ``error``
     - 11
   * - ``u_timing_loop``
     - ``integrator``, ``proportional``, ``error_size``
     - 12
   * - ``u_timing_loop``
     - ``mu_next``, ``base_next``, ``clamp``, ``lock_next``, ``integrator_held``
     - 13
   * - ``u_timing_loop``
     - ``result``, ``result_carrier``
     - 14
   * - ``u_timing_loop``
     - ``wr0_carrier``, ``wr0_data``
     - 15
   * - ``u_derotator``
     - ``sine``, ``cosine``, ``arrived_i``, ``arrived_q``
     - 9, the on-time interpolant
   * - ``u_derotator``
     - ``product_ic``, ``product_qs``, ``product_qc``, ``product_is``
     - 10
   * - ``u_carrier_loop``
     - ``pad``, the converter's output padded to the detector
     - 21
   * - ``u_carrier_loop``
     - ``filter_carrier``, ``filter_data``, ``filter_ack``, ``filter_clock``,
       ``filter_freq``, ``filter_phase``, ``proportional``, ``push_data``
     - 22
   * - ``u_carrier_loop``
     - ``wr1_carrier``, ``wr1_data``
     - 23
   * - ``u_input``
     - ``pending_memory``, ``pending_row``, ``pending_data``
     - 4, in a slot that captures (``capture``)
   * - ``u_input``
     - ``capture_memory``, ``capture_row``, ``capture_data``
     - 5, in a slot that captures (``capture_pending``)

The tree reaches a gate's clock pin earlier than its flops, so a gate's enable
is launched from a flop and passes at most a few gates. The timing loop's
``capture``, which opens the first capture gate, compares the round with the
burst's start and decodes the burst state, all from the timing loop's arrival
registers. Two enables take a pin instead: the queue's output register takes
``out_ready`` through two gates, and the held registers take ``reg_req`` on the
20 ns ``reg_clk``. ``reg_rdata`` and ``out_data`` keep their asynchronous reset, which acts
behind a closed gate. Each gate takes ``scan_mode`` as its test enable, so scan
shift and capture are unchanged and every flop stays on a chain.

Clock trees
~~~~~~~~~~~

Each clock enters at the west edge and is built by the tree builder with no
deliberate skew. The memories' clock pins are balanced with the registers,
and hold into the memories is kept by 0.1 ns of hold uncertainty at their
clock pins in the layout rather than by an early clock. Leaves are aimed at
the clock pins' own limit, about 154 ps of slew at the slow corner and about
100 ps at the typical one, against sign-off's limit of 150 ps there. Release
2.0 aimed them at 100 ps at the slow corner, which took about 0.4 ns off the
insertion delay but cost about 1.8 mW in the trees. Clusters hold at most
eight sinks because of the library's fanout limit, and no clock gate is cloned,
so each register-file group of each entry keeps its one gate.

The tree's own spread is measured at the slow corner without derates, for
registers and memories apart. A latency report with the 5% OCV derates sets
the earliest sink, derated early, against the latest sink, derated late, so
about a tenth of the insertion delay appears in its skew and is not a property
of the tree. Gated registers outside the register file sit at the late end,
since their clock passes a gate and more inverters than the free registers.
