Release 2.3 rebuilt: run rr23
=============================

Run rr23 is ``make release-2-3 SIGNOFF_JOBS=8`` in the worktree of branch ``rel23`` at
52c4a58, with nothing beside it but the area report's runs of a few seconds. The target makes a detached worktree of release 2.3's
commit 3a3b31a in ``build/release_2_3`` with an empty ``build`` folder and runs ``make signoff
SIGNOFF_FLAGS=--release`` there, as run rel11 did on a clean checkout: release 2.2's layout
from the main flow, its views, its whole sign-off, the own checks and release 1.0's twelve
bench runs, then the change (``make throttle throttle-views``), its sign-off and its own
checks. It then compares both routed DEFs with ``runs/release_2_3.sha256`` and both GDS
files by their digest with ``runs/release_2_3.gds_digest``, which run r23p wrote (`area
<area.rst>`_). It started at 16:43:14 UTC and ended at 17:31:05 UTC on 2026-12-22, in 47
minutes 51 seconds, with exit 0. Its lines as the target prints them::

    SIGNOFF PASS snowcap_ctr: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PARTIAL snowcap_ctr (not signed off): 2 passed; not applicable: lock; not run: coverage, ...
    SIGNOFF PASS snowcap_ctr_throttle: 31 passed; not applicable: lock, levels, faults
    views: 0
    signoff: 0
    checks: 0
    floorplan: 0
    bench_1_0: 0
    throttle_views: 0
    throttle_signoff: 0
    throttle_checks: 0
    make signoff at 3a3b31a: exit 0
    build/flow/main/final.def: OK
    build/throttle/main/final.def: OK
    make release-2-3: exit 0

The ``PARTIAL`` line is release 1.0's twelve bench runs, which run only ``lock``, ``design``
and ``bench`` (``bench_1_0: 0``). The GDS comparison, ``gds_digest.py`` on both paths piped
into ``diff`` with the committed file, printed nothing and passed, so both GDS digests equal
r23p's: release 2.2's ``d4b1b9a3c80f...`` (rel9's) and the change's ``e87b262c861f...``. Both
routed DEFs have r23p's sha256, release 2.2's ``81d4a3bfdfe4...`` (rel9's) and the change's
``da6342deefde...`` (t1's). The change's GDS digest had not been recorded before r23p, so rr23
is the first run to repeat it.

Sign-off passed 30 checks on release 2.2 and 31 on the change, one fewer each than rel11's 31
and 32: ``lock`` is not applicable in a worktree under ``build/``, which has no
``../shared/lock`` beside it, as for run rb4. Every other check passed, with rel11's figures:
setup slack +0.259 ns and hold +0.060 ns on both layouts, power 73.531 and 73.569 mW, 99.6% of
lines, 93.3% and 90% of mutants, and on the change ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0 and ``nets_rerouted`` 31 (at most 40), with the frozen
table's 12 items at 0 changes. The die-area goal of 3a3b31a's limits (3,196,000 to 3,196,700
um2) passed at 3,196,372 um2; the main line's limits now hold the die at 2,720,000 um2 at
most, which this layout would not meet, so release 2.3 is rebuilt only at its own commit.
``make throttle-path-report`` gave +0.545 ns into ``core_read_data[2]`` and +0.592 ns through
the read-back multiplexer. The own checks printed 59 ``pass`` lines on release 2.2 and 60 on
the change, and no ``FAIL``; the spare report passed with the list of used spares
(``pass spares_used_list the committed list of used spares is this mapping's``), the gate's
largest distance 164.70 um and the buffers' 162.06 um over the free spares.

Release 2.3 rebuilds at 3a3b31a with both of its layouts byte for byte and by GDS digest, and
signs off as at rel11.
