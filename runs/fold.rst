Fold of release 2.3 into the main line
======================================

From d9930cd the main line's RTL, model, cases and held testbench carry ``THROTTLED``,
``STATUS`` bit 2, which release 2.3 had made as patches on a copy of release 2.2. The bit is
described in the Snowcap-CTR specification, section Symbol queue and output. Release 3.0 is
to be a new base layout of this RTL in a smaller die. Each run below is in the working tree
of the named commit.

What was folded
---------------

The RTL patch is in ``rtl/ctr_reg_port.sv`` and the model patch in ``model/``, and the cases
were generated again, which adds ten event lines to ``core_reset``. The held testbench is
release 2.2's with release 2.3's bench patch applied, byte for byte (the patch was applied by
hand to 3bbe6e2's testbench and compared). It still reads its cases from
``build/throttle/src/tests/cases``, where release 2.3's copy kept them, so that folder now
belongs to ``make bench-data`` alone.

With the patches folded, 0c47c8e removed them from ``eco/`` together with the copy step and
the targets that ran the patched bench (``throttle-src``, ``throttle-bench``,
``throttle-bench-2-2``, its fault run and ``throttle-function``). CI no longer runs
``throttle-bench``, and ``make signoff`` keeps the items views, signoff, checks, floorplan and
bench_1_0. The change's sign-off configuration was removed as well. It read its design from
the old copy, and its outline goals and views were release 2.2's and 2.3's, so a change on
release 3.0 needs a configuration of its own.

The constraints patch of release 2.3, which takes the two used spare flops out of the spare
hold in both modes, was removed with the others but is not in the main line's constraints.

The metal-only flow stays for the next change. It takes its sources from ``build/change/src``,
a copy of the main line with the patches that ``eco/`` then holds, and its start check
compares ``build/flow/$(FLOW_RUN)`` with the digests of ``THROTTLE_BASE`` (``release_3_0`` by
default). A change run may not be named ``src``, because it would write into the bench-data
folder.

Run st1 is ``make throttle-start`` at 0c47c8e. Release 3.0's digests are not committed, so
the start check stopped make before any layout was built::

    start check: runs/release_3_0.sha256 is not committed; commit release_3_0's routed DEF sha256 and GDS digest before a metal-only change is made on it
    make: *** [flow/throttle.mk:75: runs/release_3_0.sha256] Error 1

Run cs1 is ``make change-src`` at 0c47c8e. It made the copy in 7 s with no patch to apply,
its cases equal ``tests/cases``, and ``build/throttle/src`` was left unchanged. The rest of the
metal-only flow was not run.

Release 1.0's runs on the folded RTL
------------------------------------

``make bench-1-0`` has run release 1.0's twelve run names on the held testbench since release
1.1 was folded, because the testbench takes twelve runs at most. Release 1.0's testbench
itself (c9325be) was last held at release 1.0, and releases 1.1 to 2.2 held release 1.1's,
which reads its cases from ``build/eco/src/tests/cases``. Three benches were therefore run on
the folded RTL at d9930cd:

.. list-table:: Older runs on the folded RTL
   :header-rows: 1

   * - Run
     - Testbench and cases
     - Runs
     - Result
   * - z4a
     - held (release 2.3's), ``tests/cases``
     - release 1.0's twelve (``make bench-1-0``)
     - 12 of 12 pass, 27 s
   * - z4b
     - release 2.2's (3bbe6e2), its cases
     - release 2.2's twelve, then release 1.0's twelve
     - 11 of 12 pass in each, ``backpressure`` fails
   * - z4c
     - release 1.0's (c9325be), its cases, simulated by hand in a scratch folder
     - release 1.0's twelve
     - 11 of 12 pass, ``backpressure`` fails

The held testbench judges ``THROTTLED`` against ``in_ready`` in every ``STATUS`` read, so no
difference shows there. In z4a's ``backpressure``::

    in_ready held low by the queue from cycle 9182: THROTTLED 0 in the read decoded 56 cycles before, 1 in the read decoded 184 cycles after
    THROTTLED judged against in_ready in 45 STATUS reads, 45 of them at a known cycle, 0 left open

The two older testbenches expect bit 2 clear. Their ``backpressure`` run holds the output
until the queue holds the input back, then reads ``STATUS`` once, and finds the bit set. It is
the only error of either run::

    QUEUE_LEVEL 506 with the input held back
    ERROR 117213.6 ns: event read after sample 8000: read of 002 gave 00000006, expected 00000002

Release 1.0's testbench reported the same read at 88,376.3 ns (``QUEUE_LEVEL 504``), since it
paces its register accesses differently. Every other run passes on both.

The bench-1-0 check
-------------------

``make bench-1-0`` (e57032c) now makes three sign-off bench runs on the RTL and leaves the
verdict to ``scripts/bench_differences.py``, which reads each run's report and logs:

.. list-table:: Runs of make bench-1-0
   :header-rows: 1

   * - Set
     - Testbench
     - Runs
     - Allowed difference
   * - ``held_1_0``
     - held
     - release 1.0's twelve
     - none
   * - ``older_1_0``
     - release 2.2's, from 3bbe6e2 with its cases
     - release 1.0's twelve
     - ``STATUS`` reads that differ in bit 2 alone, with the bit set
   * - ``older_2_2``
     - release 2.2's, from 3bbe6e2 with its cases
     - release 2.2's twelve
     - the same

The check fails on any other error line, on a non-run item of sign-off's bench check that did
not pass, on a run without a log or a verdict, on a log whose verdict disagrees with
sign-off's and on a run stopped at the testbench's limit of ten errors. The held testbench
knows the bit, so a bit-2 difference there is a fault of the bit and fails. The check does not
read from a log whether the queue had been almost full before the read.

Run z4d is ``make bench-1-0`` at 55b88a8, in 65 s::

    held_1_0: SIGNOFF PARTIAL snowcap_ctr (not signed off): 2 passed; not applicable: lock; ...
    older_1_0: SIGNOFF FAIL snowcap_ctr (not signed off): 1 passed; failed: bench; ...
    older_2_2: SIGNOFF FAIL snowcap_ctr (not signed off): 1 passed; failed: bench; ...
    pass bench_1_0 34 runs pass, and 2 differ only in STATUS bit 2: test=backpressure in bench_1_0_older_1_0 (1 STATUS reads), test=backpressure in bench_1_0_older_2_2 (1 STATUS reads)

Run z4e is ``make bench-1-0-fault`` at 55b88a8, in 69 s. It copies the RTL to
``build/bench_1_0_fault/rtl`` and changes one line there, so that ``STATUS`` returns the bit in
bit 3, and runs the same check on the copy. The check failed on every set, as it must::

    FAIL bench_1_0 bench_1_0_fault_held_1_0 test=backpressure fails on the held bench, which knows THROTTLED: ERROR 62520.8 ns: THROTTLED reads 0 in a STATUS read decoded in cycles 9366 to 9366, but in_ready was held low by the queue after the last clear
    FAIL bench_1_0 bench_1_0_fault_held_1_0 test=core_reset stopped at its error limit
    FAIL bench_1_0 bench_1_0_fault_older_1_0 test=backpressure differs in more than STATUS bit 2: ERROR 117213.6 ns: event read after sample 8000: read of 002 gave 0000000a, expected 00000002
    FAIL bench_1_0 bench_1_0_fault_older_2_2 test=backpressure differs in more than STATUS bit 2: ERROR 117213.6 ns: event read after sample 8000: read of 002 gave 0000000a, expected 00000002

The script was also run by hand on doctored copies of z4d's ``older_2_2`` folder. It failed on
a deleted log, on a log without its ``BENCH`` line, on the read changed to ``00000007`` and on
an added ``stopped after 10 errors`` line.

Function checks
---------------

Run f1 is ``make function THREADS=4`` at 55b88a8, the sign-off groups lock, design, bench,
coverage and mutants with the extra testbench ``tests/entry_window_tb.sv``, in 5 min 10 s at
four jobs. 55b88a8 runs that sign-off at ``THREADS`` jobs, where it had run at eight. Run f1
here is not release 2.0's run of the same name.

.. list-table:: Function checks before and after the fold
   :header-rows: 1

   * - Figure
     - Release 2.3 (s23, patched copy)
     - Main line (f1)
   * - Bench runs
     - 12 of 12
     - 12 of 12, 75.0 Msym/s, 2,335 data symbols
   * - Lines
     - 99.6%
     - 99.6% (1,321 of 1,326)
   * - Branches
     - 99.2%
     - 99.2% (711 of 717)
   * - Mutants, all
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%), 93.3% with the held testbench alone
   * - Mutants, control
     - 18 of 20 (90%)
     - 18 of 20 (90%), 90% with the held testbench alone

Three mutants survived, all known since release 2.0::

    note: survivor 16 (all): rtl/ctr_sram_256x32.sv:17: '!block' stuck at 1 in 'enable && !block', in the logic of u_symbol_queue.u_queue_mem0.memory_enable
    note: survivor 90 (control): rtl/ctr_input.sv:222: u_input.capture_pending is never reset
    note: survivor 107 (control): rtl/ctr_input.sv:173: u_burst_control.slot_start inverted as the condition of 'if (slot_start) begin', in the logic of u_input.token_select

None of them changes an output, so no test was added. The sign-off's proof did not decide
any of them within its minute.

* Survivor 16 lets the queue memory be accessed in the one cycle in which the block signal
  leads the core reset. The reset then empties the queue and its read return, and the queue
  writes every row again before it reads it.
* Survivor 90 can leave ``capture_pending`` set for one cycle inside the core reset, which
  lasts longer. ``capture_write`` is held low by the reset, and the capture registers that
  the stale flag loads are loaded again before the next write.
* Survivor 107 takes the snapshot select from the cycle before the slot. That cycle already
  names the slot's carrier, except before the first slot after a core reset, and that slot is
  idle (the Snowcap-CTR specification, sections Core reset and Burst control), so its
  snapshot is not used.

Run m1 is ``make cases-check gds-digest-test sweep THREADS=4`` at 55b88a8, the other parts of
``make test`` but the flow, in 25 s. The cases match the model, the GDS digest test passed
(``pass gds_digest: dates ignored, a moved corner seen, files cut short refused``), and the
sweep of the converter model ended ``PASS`` over 268,435,456 inputs.

Not run
-------

``flow-ci`` and ``make signoff`` were not run, nor the metal-only flow beyond st1 and cs1.
``throttle-views-commit`` still writes the change's Liberty models under release 2.3's names,
and ``throttle-path-report`` reads the parasitics of a sign-off folder named after the removed
configuration. Both must be set again for the next change.
