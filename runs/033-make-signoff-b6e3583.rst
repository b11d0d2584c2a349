033: make signoff of b6e3583 on a new machine, and the verdict summary
======================================================================

A clean clone of ``b6e3583`` beside the project, with a build folder of its own, ran ``make -j32 signoff`` from
2026-12-29 14:18:00, on a machine that held no earlier build. Every tool run took one of two slots of 7 threads
(``flow/slot.py``); the times below are read from ``build/slots/log``. The session's stop ends the run, so this
record gives what it had reached by then. Runs outside make, marked "by hand" below, used the same build with
folders of their own under ``build/signoff`` and ``/tmp``.

A reported ``make -j32 signoff`` of ``b6e3583`` on two machines exits with 2 at its last line, the summary's
``grep``. The lines quoted from its output are recipe lines of the own checks' verdict rule, which make prints for
every check, passing or not, since the recipe holds both ``echo "NAME: PASS"`` and ``echo "NAME: FAIL"``. They do not
say which verdict failed.

This run ended the same way: at 21:08:45 every one of its 32 verdicts had passed, and make exited with 2 at the
same line. The summary's ``grep`` took a sign-off line as passing only where the configuration's name matched
``[a-z_]*``, and the eco1 revisions' names hold a digit: ``deskew_eco1: SIGNOFF PASS deskew_eco1: 31 passed`` and
``deskew_reduced_eco1: SIGNOFF PASS ...`` were the two lines that it reported. That is the failure of the report,
on any machine, once both eco1 revisions pass. ``flow/verdict_summary.py`` (below) matches each verdict's own name,
and on this run's 32 verdict files gives ``make signoff: 32 of 32 verdicts pass`` with exit 0.

The chain
---------

.. list-table:: Stage times (minutes)
   :header-rows: 1

   * - stage
     - partition
     - top
     - reduced revision
     - base, eco1
     - reduced, eco1
   * - clock tree
     - 1.9
     - 3.4
     - the base's
     - the base's
     - the base's
   * - global route
     - 6.8
     - 7.6
     - 1.7 (the cut)
     - 1.4 (incremental)
     - 0.8 (incremental)
   * - detailed route
     - 19.7
     - 32.1
     - 35.0
     - 49.4
     - 39.8
   * - routed ECO
     - 14.2
     - 33.9
     - 33.2
     - 35.0
     - 44.8 (two attempts: the first stopped by ``DRT-1231``)
   * - slew ECO of the final stage
     - 
     - 
     - 
     - 31.8 (``FLW-0140``, 1 buffer)
     - 0.9 (``FLW-0149``, no net over the limit)
   * - last view written
     - 15:10
     - 16:39
     - 18:04
     - 18:44
     - 19:28

The partition took 52 minutes from synthesis to its views, against 1 h 15 min in runs/028, and the chain ended
with the reduced eco1 revision's last view at 19:28:39, 5 h 11 min after the start (7 h 10 min in runs/028 without
its lost route).

Reproduced
----------

- The partition's sign-off (make's verdict, 15:11 to 15:23): ``SIGNOFF PASS tributary: 29 passed``, with the figures
  of ``runs/signoff.csv``: setup +5.228 ps, hold +5.1 ps, 171,760.2 um of wire, 6,282.01 um2 of cells, 18,757
  timed endpoints, 41.34 mW.
- The top's clock-tree stage, run a second time by hand on the same placement database in a folder of its own at 7
  threads: its database is byte for byte the one of the chain.
- The top, ``signoff run signoff/deskew.toml -j 3`` by hand on every group but ``lock``, ``design``, ``bench``,
  ``coverage``, ``mutants``, ``gatesim``, ``drc`` and ``faults``: 22 checks pass, ``slack`` among them with the
  partition's views that time ``scan_en``, and ``goals`` fails only because no bench ran for its bench figures.
  Figures as in ``runs/signoff.csv`` (setup +8.044 ps, hold +8.099 ps, 4,573.47 um2, 339,169 um, 192.74 mW), but
  20,619 timed endpoints for 20,615: the four partitions' ``scan_en`` pins, which their views now time.
- The reduced revision by hand on the same groups and ``frozen``, less ``rtl`` and ``crossings``: 21 checks pass,
  figures as recorded (setup +10.895 ps, hold +8.151 ps, 4,576.52 um2, 337,838 um), 20,619 timed endpoints.
- The top's own checks by hand: ``check-targets-deskew``, ``check-scan-shift-deskew`` (40 chains, 17,819 flops) and
  ``check-flat-timing`` pass.
- The base eco1 revision's frozen list, written by ``flow/eco1_frozen.py`` from this build's databases: byte for byte
  ``signoff/deskew_eco1.frozen.toml`` (899 cells removed, 554 flops added).
- The base eco1 revision by hand on the reduced revision's groups: 21 checks pass, ``frozen`` and ``record`` among
  them, with the figures of runs/031 (setup +3.605 ps, hold +10.052 ps, 5,117.5 um2, 23,384 timed endpoints,
  193.82 mW).
- The reduced eco1 revision's routed ECO stopped in its first attempt with ``DRT-1231`` on
  ``u_estimator.u_divider.remainder[14]_reg/SE``, the pin of runs/031, and its second attempt routed with 0
  violations. Its frozen list, written from this build's databases as above: byte for byte
  ``signoff/deskew_reduced_eco1.frozen.toml``.

Order of the verdicts
---------------------

make starts a level's verdicts once all its results are built, the views with ``scan_en`` timed among them: the
top's at 17:54, when its last such view was written (its TT and FF sessions had waited in the queue behind the
reduced and base eco1 revisions' routes from 16:37 to 17:51), the reduced revision's at 18:04 and the eco1
revisions' at 19:28:41, when the chain ended. A check takes no slot that a chain stage waits for, and none takes
the chain's slot before the chain ends, so from 18:44, when the base eco1 revision's last view was written, to
19:21, only the reduced eco1 revision's routed ECO ran, in the check slot, and the chain's slot stood idle (README,
Open). The top's sign-off run started at 19:21:43.

By 21:08:40 make had written all 32 verdicts, each passing:

- ``tributary: SIGNOFF PASS tributary: 29 passed`` (15:11 to 15:23);
- ``deskew: SIGNOFF PASS deskew: 30 passed; not applicable: frozen, antenna, rebuilt, faults`` (19:21 to 19:49),
  the first whole sign-off of the release 1.1 top with the partition's views that time ``scan_en``: setup +8.044
  ps, hold +8.099 ps, 339,169 um, 4,573.47 um2, 192.74 mW, 20,619 timed endpoints;
- ``deskew_eco1: SIGNOFF PASS deskew_eco1: 31 passed`` (19:49 to 20:19) and ``deskew_reduced_eco1: SIGNOFF PASS
  deskew_reduced_eco1: 31 passed`` (20:04 to 20:35), ``record`` among their checks;
- 26 of the 27 own checks: four-state, latency and their eco1 forms, ``check-taps``,
  targets and scan shift of all five configurations, flat timing and summed IR of the top and both eco1
  revisions, flat timing of the reduced revision, ``check-pins``, ``check-pins-eco1``, ``check-frozen-eco1`` and
  ``handoff``.

- ``deskew_reduced: SIGNOFF PASS deskew_reduced: 31 passed`` (20:40 to 21:08) and ``check-ir-sum-deskew_reduced``.

Memory
------

Sampled every 10 s (``free -m``) from 18:01 to 20:48: at most 31,024 MiB in use (18:11), with two chain stages
(one openroad process at up to 15,383 MiB, the base eco1 revision's routed ECO) and runs by hand beside them.

The verdict summary
-------------------

From this record on, each verdict prints its own line as make writes it (``verdict NAME: PASS``), the own checks'
recipe holds no literal ``FAIL``, and ``flow/verdict_summary.py`` writes the summary, counts the verdicts that pass
and names each other one with its log before it fails. ``make check-verdict-summary`` (in ``make ci``) runs it on
``tests/cases/verdicts``: the passing set passes (an eco1 sign-off line among it, on which the old ``grep``
exits with 1), and the failing set fails with its five bad verdicts named (a
failed sign-off, a failed own check, a sign-off line in a check's file, another configuration's line, a missing
file). With the script made to pass everything, that check failed: ``VERDICT SUMMARY FAIL: the failing set
passed``. ``make check-dry-run`` passes, and ``make ci`` passed with both changes.
