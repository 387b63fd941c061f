======================
Snowcap-CTR interface
======================

``snowcap_ctr`` has no parameters. Samples from the channelizer and soft
symbols to the decoder move on valid/ready streams on ``clk``. The host reaches
the registers, the register file and the memories through a request and
acknowledge port on ``reg_clk``, which is asynchronous to ``clk``. The design
behind these ports is described in the Snowcap-CTR specification, and port
timing is given there in section Clocking and constraints. All rising edges
are active, and all resets are active low.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 6.667 ns (150 MHz)
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset
   * - ``reg_clk``
     - in
     - 1
     -
     - Register-port clock, 50 MHz or slower
   * - ``reg_rst_n``
     - in
     - 1
     -
     - Register-port reset
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - Sample valid
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - Sample ready, low during a core reset and while the queue is nearly
       full
   * - ``in_i``
     - in
     - 12
     - ``clk``
     - In-phase sample, two's complement
   * - ``in_q``
     - in
     - 12
     - ``clk``
     - Quadrature sample, two's complement
   * - ``in_carrier``
     - in
     - 4
     - ``clk``
     - Carrier tag
   * - ``in_frame``
     - in
     - 1
     - ``clk``
     - Frame start, high with the first sample of a TDMA frame
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - Soft symbol valid, low during a core reset
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - Soft symbol ready
   * - ``out_data``
     - out
     - 32
     - ``clk``
     - Soft symbol word
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Request
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Acknowledge, low during a register-port reset
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - Selects the scan path
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode, static
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs, chains 0 to 6 on ``clk`` and chain 7 on ``reg_clk``
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs

In functional operation ``scan_en`` and ``scan_mode`` are held low.


Sample input
------------

A sample is accepted on a rising edge of ``clk`` at which ``in_valid`` and
``in_ready`` are both high. ``in_valid`` may stay low for any number of cycles,
and such bubbles do not change any output word or result. ``in_carrier`` and
``in_frame`` are sampled with the accepted sample only. Until it is accepted, a
sample may be withdrawn or changed.

The channelizer sends the carriers in round robin, carrier 0 to
``CARRIERS - 1``, two samples per symbol. The block assigns each sample to a
carrier by its stream position, as the Snowcap-CTR specification describes in
section Stream position, slots, rounds and frames. The first sample accepted
after a core reset sets the position from its tag. A later tag that does not
match the position sets ``TAG_MISMATCH`` and does not change the assignment.

``in_ready`` is low from the cycle in which the synchronized core reset asserts
until it releases, and while the symbol queue is nearly full. ``in_ready`` rises
at the fifth ``clk`` edge after ``rst_n`` rises, or the sixth if ``rst_n`` rises
close to an edge. Samples accepted
between the fall of ``rst_n`` and the assertion of the synchronized reset are
lost with the rest of the core state.


Soft-symbol output
------------------

A word is transferred on a rising edge of ``clk`` at which ``out_valid`` and
``out_ready`` are both high. Once ``out_valid`` is high it stays high, with
``out_data`` unchanged, until the word is taken, except when a core reset
asserts. The reset drops ``out_valid`` and the word is lost. Words come in slot
order, at most one every two cycles, one for each data symbol of each burst.
After a transfer ``out_valid`` is low for at least one cycle, also while
``out_ready`` stays high.
``out_ready`` may stay low for any time. The input then stops when the queue is
nearly full, no word is lost and the output words do not change.

.. list-table:: Soft symbol word (``out_data``)
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 31:28
     - Carrier
   * - 27
     - First data symbol of the burst
   * - 26
     - Last data symbol of the burst
   * - 25
     - 8PSK burst
   * - 24:12
     - ``angle[15:3]`` of the derotated symbol, in fractions of a turn
   * - 11:0
     - ``magnitude[12:1]`` of the derotated symbol

A burst of one data symbol sets bits 27 and 26 in the same word.


Register port
-------------

Handshake
~~~~~~~~~

Each access is one four-phase handshake on ``reg_clk``:

#. The host raises ``reg_req`` while ``reg_ack`` is low, with ``reg_addr``,
   ``reg_write`` and ``reg_wdata`` set. It holds them unchanged while
   ``reg_req`` is high.
#. The block makes the access and raises ``reg_ack``. After a read,
   ``reg_rdata`` holds the data while ``reg_ack`` is high. After a write its
   value has no meaning.
#. The host lowers ``reg_req``.
#. The block lowers ``reg_ack``. The host may then raise ``reg_req`` for the
   next access.

``reg_ack`` does not fall before ``reg_req`` has fallen. Each access is
acknowledged, including those to unmapped addresses. A read of an unmapped
address returns 0, and a write to it or to a read-only register has no effect.
An access waits for a free cycle of the memory or register file that it
reaches, and it completes whether or not samples arrive. While samples arrive
at the full rate, an access to the descriptor memory is acknowledged within 16
``reg_clk`` cycles of ``reg_req`` rising at the 150 MHz grade and within 17 at
7.5 ns, also when ``reg_req`` is raised as soon as ``reg_ack`` has fallen
(Snowcap-CTR specification, section Register-port crossing). While the core is in
reset an access waits until the reset ends. ``reg_clk`` may stop while
``reg_req`` and ``reg_ack`` are both low.

Register map
~~~~~~~~~~~~

Addresses are 32-bit word addresses. The reset values are those after a core
reset. Memory contents are not reset and are unknown after power-up.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 12 42

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - R
     - 0x534E4354
     - Block identifier
   * - 0x001
     - ``CONFIG``
     - R
     - 0x0000210A
     - ``CARRIERS`` in bits 3:0, ``PREAMBLE_SYMBOLS`` in bits 13:8 (value
       shown for ten carriers)
   * - 0x002
     - ``STATUS``
     - R, W1C
     - 0
     - Bit 0 ``TAG_MISMATCH``, sticky, cleared by writing 1. Bit 1
       ``FRAME_VALID``, read only. From release 2.3 bit 2 ``THROTTLED``,
       sticky, cleared by writing 1 (read as 0 before). See section
       `Status`_
   * - 0x003
     - ``QUEUE_LEVEL``
     - R
     - 0
     - Bits 9:0, the number of words pushed into the symbol queue and not yet
       taken at ``out_data`` (0 to 512)
   * - 0x010
     - ``SEED_PHASE``
     - RW
     - 0
     - Staged seed phase in bits 23:0, read zero-extended
   * - 0x011
     - ``SEED_FREQ``
     - RW
     - 0
     - Staged seed frequency in bits 23:0, signed, read sign-extended
   * - 0x012
     - ``SEED_POST``
     - W
     -
     - Writing carrier c in bits 3:0 posts the staged seed to carrier c. A
       value of ``CARRIERS`` or more is ignored. Bits 31:4 are ignored. Reads
       return 0
   * - 0x200 + 32c + w
     - ``ENTRY``
     - R
     - 0
     - Register-file field of word w of carrier c
   * - 0x400 + 2r + h
     - ``DESC``
     - RW
     -
     - Descriptor memory row r, low half (h = 0) or high half (h = 1)
   * - 0x600 + 2r + h
     - ``RESULT``
     - R, W from release 1.1
     -
     - Result memory row r, low half (h = 0) or high half (h = 1). From
       release 1.1 a write to the high half clears the row, as section
       `Result rows`_ describes
   * - 0x800 + 2(256m + r) + h
     - ``PREAMBLE``
     - R
     -
     - Preamble memory m (0 to 2), row r. The low half (h = 0) holds bits
       31:0 and the high half (h = 1) holds bits 47:32 in bits 15:0

In the memory windows r runs from 0 to 255, and the high half of a row holds
bits 63:32 of the 64-bit word. Bits that hold no field read 0.

Status
~~~~~~

``STATUS`` holds three flags of the core. ``TAG_MISMATCH`` (bit 0) is set by a
sample whose tag does not match its stream position, as section `Sample input`_
describes, and ``FRAME_VALID`` (bit 1) by the first frame start after a core
reset. From release 2.3 ``THROTTLED`` (bit 2) shows whether the symbol queue
has held the channelizer back since the bit was last cleared, so that a short
excursion of the queue between two reads of ``QUEUE_LEVEL`` is not missed.
Bits 0 and 2 are sticky. Each is cleared by a write of ``STATUS`` with that bit
set and is not changed by a write with it clear, so the host can clear them
together or one at a time. Bit 1 is read only. A core reset clears all three
bits, and a register-port reset changes none of them.

Once ``in_ready`` has risen after a core reset, it is low only while the queue
holds it low. ``THROTTLED`` is 1 from the first such cycle on and stays 1 until
it is cleared. A clear that the core makes in cycle n takes effect only if
``in_ready`` is high in cycle n + 1. Otherwise the queue sets the bit again in
the cycle of the clear, and the set wins. A ``STATUS`` read that the
core makes in cycle n therefore returns bit 2 as 1 exactly when the queue has
held ``in_ready`` low in some cycle from c + 1 to n, where c is the cycle of the
last clear of bit 2 or of the last core reset. The rule uses only ``in_ready``
and the cycle of the access, so the testbench can check it at the ports.
Release 2.2 and earlier read bit 2 as 0. Apart from this bit, release 2.3 gives
the same outputs as release 2.2 in every cycle.

Entries
~~~~~~~

``ENTRY`` reads return the field of word w of carrier c as listed in the
Snowcap-CTR specification, section Register file, table Entry fields. Signed
fields are sign-extended and the others zero-extended. Words not listed there
and carriers of ``CARRIERS`` or more read 0. Each read is a snapshot of the
entry in the cycle in which port 2 reads it. A field whose group has an update
in flight reads its stored value before that update. Two words of one entry are
two snapshots and may come from different slots.

Seeds
~~~~~

A host seed is staged in ``SEED_PHASE`` and ``SEED_FREQ`` and posted by a write
to ``SEED_POST``. The post copies both staging registers into ``seed_phase``
and ``seed_freq`` of the carrier and sets its ``seq`` to a new sequence value,
in one write of port 2 (Snowcap-CTR specification, section Acquisition and the
seed deadline). The carrier loop takes the seed at its first read of that
carrier after the post. A post does not change the staging registers, so one
staged seed can be posted to several carriers.

Descriptors
~~~~~~~~~~~

A write to the low half of a ``DESC`` row goes to a holding register and does
not change the memory. A write to the high half writes the whole word, the
written high half with the held low half, into the addressed row. The host must
therefore write the low half of a descriptor first and its high half second.
A high-half write always uses the low half written last, to whichever row.
Reads of ``DESC`` return the halves
stored in the memory, not the holding register. The descriptor and result word
formats and the preamble word are given in the Snowcap-CTR specification,
sections Burst control and Memories.

The memories are not initialized. Before the first sample after power-up the
host must write every descriptor row of the rings in use (rows 0 to
``16*CARRIERS - 1``) with a descriptor or with the valid bit clear. After a
core reset the ring index of each carrier is 0, so burst control next fetches
row ``16*carrier``. A valid descriptor in another row is fetched only when the
ring reaches it. Rows above the rings can be written and read but are not
fetched.

From release 1.1 the host also clears the result rows of the rings in use
before the first sample after power-up, and again after every core reset
before samples resume, as section `Collecting results`_ describes.

Result rows
~~~~~~~~~~~

Burst control writes the record of a burst into the result row of its
descriptor when the burst ends. The record format is given in the Snowcap-CTR
specification, section Burst control. Bit 63 of every record is 1. In release
1.0 the host can only read the result rows, and the result memory is not
initialized, so a row that holds a new record reads the same as an old record
or as the power-up contents of the memory.

From release 1.1 a register write to the high half of a ``RESULT`` row
(0x600 + 2r + 1) writes zero to the whole 64-bit row r. This write is the
row's clear. The written data is ignored. A write to the low half of a row
(0x600 + 2r) has no effect, as in release 1.0. A record always has bit 63 set,
which is bit 31 of the high half, so from a clear on a row reads valid only
when a record has been written to it since its last clear.

The clear takes the single port of the result memory as a register read does.
It waits for a cycle in which the core does not use the memory, and core
accesses keep their priority. The clear is acknowledged after it has been made.
Only one register access is in flight at a time, so a clear meets no other
register access. A clear made twice leaves the row as one clear does, since a
new record reaches the row only when the ring of its carrier comes round to
it. A repeated clear therefore has no side effect that the repeat could
change.

Collecting results
~~~~~~~~~~~~~~~~~~

From release 1.1 the host uses the result rows as follows:

#. After power-up, and again after every core reset before samples resume, the
   host clears the result rows of the rings in use (rows 0 to
   ``16*CARRIERS - 1``), together with the descriptor rows that it writes
   then (section `Descriptors`_).
#. To collect the record of row r, the host reads the high half of the row
   (0x600 + 2r + 1) alone, until it sees bit 31 set.
#. Only then does it read the low half (0x600 + 2r).
#. It then clears the row with a write to its high half.

Once the host has seen bit 31 set, the row does not change until the host
clears it or the ring of its carrier comes round to it, so the low half read
after it belongs to the same record. A record that the host has not collected
when the ring comes round to its row again is replaced by the next record.

A poll that reads the low half first and the high half second can tear. If a
record is written between the two reads, the low half comes from before the
record (zero after a clear) and the high half from the record, with bit 31
set. The host would take the two halves as one record and clear the row, and
the low half of the record would be lost.

After a core reset the ring index of each carrier is 0, while the result rows
keep their contents. Without the clear, a row further on in a ring could still
read valid from a burst before the reset, and the host would take that record
for a new one. The clear after the reset also defines the rows that the reset
leaves undefined (Snowcap-CTR specification, section Core reset).


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - ``ENTRY`` read or seed post, and a slot update of port 2
     - The register access waits for a port-2 window, which the Snowcap-CTR
       specification defines in section Register file, at most 20 ``clk``
       cycles for a read and 41 for a seed post's write, whatever the input
       pattern. A read sees a write made in its own cycle.
   * - Seed post by the host, and the seed of acquisition, on one carrier
     - The posts are ordered by cycle, and the later post wins whole. Its
       ``seed_phase``, ``seed_freq`` and ``seq`` replace those of the earlier
       post. If the carrier loop has not read the earlier seed by then, that
       seed is lost as a whole and is not mixed with the later one.
   * - Seed post, and a carrier loop update in flight on that carrier
     - The update in flight cannot cancel the seed, because the post's new
       ``seq`` differs from the ``ack`` that the update will write. The carrier
       loop takes the seed at its first read after the post, including a read in
       the cycle of the post's write.
   * - Writes to ``SEED_PHASE`` or ``SEED_FREQ`` after a ``SEED_POST``
     - No effect on the posted seed.
   * - Descriptor high-half write, and a fetch of the same row
     - If the write comes first, the fetch takes the new word. Otherwise the
       write waits until the fetch has written the consumed word back, and the
       new word then stays valid in the row until the ring next reaches it. A
       fetch does not see half a word and does not overwrite a word written by
       the host.
   * - ``DESC`` read, and a fetch of the same row
     - Ordered by cycle. The read returns the word before or after the fetch
       cleared its valid bit.
   * - ``RESULT`` read, and the end of a burst in the same row
     - Ordered by cycle. The two halves are read by two accesses, so a record
       written between them gives halves of two records. A row is rewritten
       only when the burst of the next descriptor in the same row ends.
   * - ``RESULT`` clear, and the end of a burst in the same row (from
       release 1.1)
     - Ordered by cycle, and the later one stands. The two never share a
       cycle, because the clear waits while burst control writes the memory.
       A record written after the clear reads valid. A clear made after the
       record erases it, so the host clears a row only after it has collected
       the record in it.
   * - ``RESULT`` low-half read and then high-half read of one row, and the
       end of a burst in that row
     - The pair can be torn. A record written between the two reads gives the
       low half from before the record and the high half of the record, with
       bit 31 set. From release 1.1 the host therefore polls the high half
       alone and reads the low half only after it has seen bit 31 set, as
       section `Collecting results`_ describes.
   * - ``RESULT`` clear, and a core reset in phase A (from release 1.1)
     - The clear is made after the reset ends and is then acknowledged. This
       includes a clear whose memory grant would fall in the cycle in which
       the memory block signal is high and the reset has not yet asserted.
       The grant is withheld in that cycle, as section `Resets`_ describes.
   * - ``RESULT`` clear, and a core reset in phase B (from release 1.1)
     - The row has been cleared. Either ``reg_ack`` rises within three
       ``reg_clk`` cycles after the synchronized core reset asserts, or the
       clear is made again after the reset ends and is then acknowledged. A
       second clear leaves the row as one clear does.
   * - ``RESULT`` clear, and a core reset in phase C or D (from release 1.1)
     - As for any access in section `Resets`_. In phase C the core can make
       the clear again while ``reg_req`` is high after the reset, with the
       same effect as one clear.
   * - ``RESULT`` clear, and a register-port reset in phase A (from release
       1.1)
     - As for a ``DESC`` high-half write. The core abandons the clear, or
       makes it once if its window has already come. No acknowledge is given.
   * - ``RESULT`` clear, and a register-port reset in phase B (from release
       1.1)
     - As for a ``DESC`` high-half write. The clear has been made once. No
       acknowledge is given.
   * - ``RESULT`` clear, and a register-port reset in phase C or D (from
       release 1.1)
     - As for a ``DESC`` high-half write. ``reg_ack`` falls when the
       synchronized reset asserts.
   * - ``RESULT`` clear repeated by the host after a reset of one side (from
       release 1.1)
     - The repeat has the same effect as one clear, whether or not the first
       clear was made.
   * - ``PREAMBLE`` read, and a capture write to the same row
     - Ordered by cycle. A row is rewritten by the next burst of its carrier
       at the same preamble index.
   * - ``STATUS`` clear, and a tag mismatch in the same cycle
     - ``TAG_MISMATCH`` stays set.
   * - ``STATUS`` clear of bit 2, and the queue holding ``in_ready`` low
       (from release 2.3)
     - ``THROTTLED`` stays set. This is the case whenever ``in_ready`` is
       still low in the cycle after the one in which the core makes the clear.
       A clear made after ``in_ready`` has risen again clears the bit.
   * - ``STATUS`` write of 1 to bits 0 and 2 together (from release 2.3)
     - Both bits are cleared, each unless its own set falls in the same cycle.
   * - ``STATUS`` write of 1 to bit 0 alone, or to bit 2 alone (from release
       2.3)
     - Only the bit written with 1 is cleared. The other sticky bit keeps its
       value, and ``FRAME_VALID`` is never changed by a write.
   * - Core reset with ``THROTTLED`` set (from release 2.3)
     - The bit is cleared with the rest of ``STATUS``. The queue is empty after
       the reset, and bit 2 reads 0 until the queue has filled again and held
       ``in_ready`` low. An access that waited through the reset in phase A
       therefore reads it as 0.
   * - Register-port reset with ``THROTTLED`` set (from release 2.3)
     - The bit keeps its value.
   * - Register access while no samples arrive or the queue is full
     - The access completes, because the memories are free and a port-2
       window opens at once.
   * - Symbol queue nearly full
     - ``in_ready`` falls early enough to hold all symbols in flight. No word
       is lost and the output words do not change.
   * - ``in_frame`` on a sample at position 0
     - That sample begins round 0 of a new frame and sets ``FRAME_VALID``.
   * - ``in_frame`` on a sample at another position
     - Round 0 begins with the next sample at position 0. Further
       ``in_frame`` samples before it change nothing.
   * - A descriptor fetched before the first frame start after a core reset
     - The burst waits for its start round counted from the first frame
       start.


Resets
------

Each reset must be held low for at least three cycles of its own clock, with
that clock running, because the reset synchronizers assert the reset on clock
edges.

The phases of a register access are:

* A, ``reg_req`` is high and the core has not made the access yet,
* B, the core has made the access and ``reg_ack`` is still low,
* C, ``reg_ack`` is high and ``reg_req`` is still high,
* D, ``reg_req`` is low and ``reg_ack`` is still high.

.. list-table:: Core reset during an access
   :header-rows: 1
   :widths: 10 90

   * - Phase
     - Outcome
   * - A
     - The access is made after the core reset ends and is then acknowledged.
       It sees the state after the reset.
   * - B
     - Either ``reg_ack`` rises within three ``reg_clk`` cycles after the
       synchronized core reset asserts, with the read data of the access
       already made, or the access is made again after the reset ends and is
       then acknowledged. In the first case the core can still make the access
       again while ``reg_req`` is high after the reset. A write can take effect
       twice in both cases.
   * - C
     - ``reg_ack`` and ``reg_rdata`` stay unchanged until ``reg_req`` falls,
       and ``reg_ack`` then falls as usual. The core can make the access again
       while ``reg_req`` is high after the reset, so a write can take effect
       twice.
   * - D
     - ``reg_ack`` falls as usual.

The core reset synchronizer raises the memory block signal one cycle before the
synchronized core reset asserts, and the block signal holds the enables of all
memories off (Snowcap-CTR specification, section Core reset). From release 1.1
the register port's memory grant is gated by the block signal. An access whose
grant would fall in that cycle is not granted and has not been made when the
reset asserts, so it is in phase A. It is made after the reset ends and is then
acknowledged.

Release 1.0 does not gate the grant. It can grant a memory access in that
cycle, and the access is not made because the memory enables are held off. For
a memory write, a ``DESC`` high-half write, the core still sets its
acknowledge on the clock edge at which the reset asserts, and the reset clears
it a reset-tree delay later. That pulse can reach ``reg_ack``, so release 1.0
can acknowledge a descriptor write that was not made.

.. list-table:: Register-port reset during an access
   :header-rows: 1
   :widths: 10 90

   * - Phase
     - Outcome
   * - A
     - The core abandons the access, or makes it once if its window has
       already come. No acknowledge is given.
   * - B
     - The access has taken effect once. No acknowledge is given.
   * - C, D
     - ``reg_ack`` falls when the synchronized reset asserts.

During a register-port reset ``reg_ack`` is low and ``reg_req`` is ignored. A
request raised before the synchronized reset asserts, at the third ``reg_clk``
edge after ``reg_rst_n`` falls, is an access in phase A. If
``reg_req`` is high when the reset ends, including a request raised in the
first ``reg_clk`` cycle after it, the block treats it as a new access. It makes
the access once and acknowledges it after the core side has returned to idle.
No acknowledge of an earlier access is taken for a later one.

A register write made twice leaves the same state as one write, with two
exceptions. A repeated ``SEED_POST`` posts the staged seed again with a new
sequence value, so the carrier loop takes it again. After a core reset the
staged seed is zero, so a post repeated then leaves the phase and frequency of
the carrier at zero, as the reset did. A repeated high-half
``DESC`` write makes the row valid again, even if burst control has fetched it
in between.

From release 1.1 a repeated clear of a ``RESULT`` row is not an exception. It
leaves the row as one clear does, because a new record reaches the row only
when the ring of its carrier comes round to it.

A core reset alone does not change the register-port side, and a register-port
reset alone does not change the core. The state that a core reset clears is
listed in the Snowcap-CTR specification, section Resets.
