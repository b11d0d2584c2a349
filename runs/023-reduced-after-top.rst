023: make signoff from the top's final stage with the order of a01110e
======================================================================

``b0dd8c2`` makes the reduced revision's cut wait for the base top's GDS, reports and views, and ``079d670`` gives
the checks their slots first come, first served. Neither had run in a chain. This run tries both on the part of the
chain where they act: from the top's final stage to the last verdict.

The run
-------

A clean clone of ``a01110e`` beside the project took a copy of the partition's and the top's folders of the release
build (``runs/022``) and the model's vectors. The top's ``6_final.odb``, its views and their stamp were removed, and
the reduced revision's folder was not copied. ``make -j32 signoff`` then ran from 05:23:06 to 07:32:46 (2 h 10 min, its largest process 13.3 GiB)
and exited 0, at 7 threads a
slot as in the release. Its first four tool runs were the partition's final reports and clock reports again: their
rules compare the dates of ``flow/final_report.tcl`` and the SDC, which the new clone had just written, with those
of the copied reports (5 minutes of the chain's slot). A CI run of the project at 14 threads, started before, was
stopped at 05:24:14, one minute into this run.

From ``build/slots/log``:

.. list-table::
   :header-rows: 1

   * - step
     - release 1.1, first make (``runs/022``)
     - this run
   * - the top's final stage starts
     - 00:52:35
     - 05:25:36
   * - the top's last view written, from the final stage's start
     - 02:22:27, 89.9 minutes
     - 05:32:46, 7.2 minutes
   * - the reduced revision's cut starts
     - 00:56:13, before the top's views
     - 05:32:47, after them
   * - the reduced revision's detailed route, ECO
     - 38.1, 41.6 minutes
     - 37.0, 38.5 minutes
   * - the chain's end, from the top's final stage's start
     - 02:28:24, 1 h 36 min
     - 06:56:21, 1 h 31 min
   * - the top's checks (sign-off, scan shift, flat timing, targets, summed IR drop)
     - waited for the top's views until 02:22
     - ran from 05:48 to 06:44, beside the reduced revision's route and ECO
   * - the last verdict, from the top's final stage's start
     - not reached (the make was stopped)
     - 07:32:42, 2 h 07 min

``runs/019``, the same part of the chain on release 1.0's build at ``make -j2 THREADS=14``, took 2 h 46 min from the
top's final stage to the last verdict.

Every check waited its turn in the check slot: the top's scan shift, flat timing and sign-off asked at 05:32:47 and
ran in that order once the partition's sign-off (05:32 to 05:48) had freed the slot, and once the chain had ended
(06:56:21) the reduced revision's checks took both slots.

Results
-------

``build/verdicts/summary.txt``::

    tributary: SIGNOFF PASS tributary: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    deskew: SIGNOFF PASS deskew: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    deskew_reduced: SIGNOFF PASS deskew_reduced: 31 passed; not applicable: antenna, rebuilt, faults
    check-four-state: PASS
    check-latency: PASS
    check-scan-shift-tributary: PASS
    check-targets-tributary: PASS
    check-scan-shift-deskew: PASS
    check-targets-deskew: PASS
    check-ir-sum: PASS
    check-flat-timing: PASS
    check-pins: PASS
    check-scan-shift-deskew_reduced: PASS
    check-targets-deskew_reduced: PASS
    check-ir-sum-deskew_reduced: PASS
    check-flat-timing-deskew_reduced: PASS
    handoff: PASS

The top's ``6_final.odb``, its fast view, and the reduced revision's routed and final databases are byte for byte
those of the release build (md5); the GDS files differ from the release's. Every sign-off figure equals the
release's: setup +5.2, +8.0 and +10.9 ps at SS and hold +5.1, +8.1 and +8.2 ps at FF for the partition, the top
and the reduced revision, with 41.34, 192.74 and 192.76 mW at TT.

So the order of ``a01110e`` costs the chain nothing here and lets the top's checks run beside the reduced
revision's chain: after the chain's end only the reduced revision's verdicts remained, 36 minutes in two slots.

Not run
-------

- This is not a whole chain: the partition and the top up to the top's routed ECO were taken from the release
  build. The partition's part of the order (the top's floorplan after the partition's views, which it needs
  anyway) did not run here.
- No ``--release`` or ``--record`` run; ``runs/signoff.csv`` keeps the release's rows, and ``record`` passed
  against them.
