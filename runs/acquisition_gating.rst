Acquisition gating check
========================

The acquisition's six stages carry each slot from the port-1 read to the converter's free cycle.
Release 2.1 is to clock them only in slots that acquire, so ``make checks-acquisition`` was
written before that change, as the README describes. These runs show it failing where it
should.

Release 2.0's RTL
-----------------

Run ag1 was ``make checks-acquisition`` at 34f4e9b, on release 2.0's RTL, in all twelve bench
runs at 6.667 ns (22 s). Every run passed the bench and failed the check, because the stages
are clocked in every slot. No acquiring slot missed its edge and no rise fell outside a slot,
so the offset of 1 + 2j edges holds for every stage::

    FAIL acquisition_gating workload: 1122 acquiring slots, 2878 other slots, 24000 stage clock edges, 17268 violations (17268 on other slots, 0 outside slots, 0 missed, 0 repeated, 0 unknown slots), 0 excused by reset
    FAIL acquisition_gating reset_clear: 1185 acquiring slots, 2014 other slots, 19178 stage clock edges, 12071 violations (12071 on other slots, 0 outside slots, 0 missed, 0 repeated, 0 unknown slots), 3 excused by reset
    FAIL acquisition_gating 12 of 12 runs at 6.667 ns, in all 10833 acquiring slots, 25916 other slots, 220467 stage clock edges, 155472 violations (155472 on other slots, 0 outside slots, 0 missed, 0 repeated, 0 unknown slots), 3 excused by reset

In the workload, 1122 of 4000 slots acquire (28%). The stages are therefore clocked about 3.6
times as often as the slots that need them.

Changed copies of the RTL
-------------------------

Runs ag2 and ag3 ran the same script on a copy of ``rtl/`` under ``build/`` with one line of
``ctr_acquisition.sv`` changed, in runs workload, core_reset and regs. The copies were not
committed.

In ag2 the slot position pipeline takes ``slot && !acquire``, so the stages are clocked only
for slots that do not acquire. Every acquiring slot missed all six edges (1980 in the workload,
6 x 330), and the bench failed in every run.

In ag3 the pipeline takes ``slot && acquire``, which gates the stages by the acquiring slot and
changes nothing else. The check found no violation, while the bench failed in every run, in the
workload at its first data word (``output word 0 of segment 0 is 0b5d21fc, expected
0a8921fc``). In a slot that does not acquire, the stages hold the last acquiring slot's control
fields instead of port 1's read, and port 2 writes those back. The gating therefore needs the
control fields written back only in acquiring slots, which this copy does not do.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Acquiring slots
     - Other slots
     - Stage clock edges
     - On other slots
     - Missed
     - Bench
   * - ag1
     - release 2.0, twelve runs
     - 10833
     - 25916
     - 220467
     - 155472
     - 0
     - pass
   * - ag2
     - ``slot && !acquire``, three runs
     - 918
     - 372
     - 2197
     - 2197
     - 5508
     - fail
   * - ag3
     - ``slot && acquire``, three runs
     - 957
     - 384
     - 5742
     - 0
     - 0
     - fail

The counts of ag2 and ag3 stop where each bench stopped at its error limit. The script was also
seen to fail with no checker bound (``the checker reported 0 times``), a missing simulator, a
missing RTL folder, a bench run that does not exist and a time-out of 1 s.

Not checked: the stages with ``scan_mode`` high, which opens every gate by design, and the
gated netlist, since the check simulates the RTL only.
