028: release 1.2, first run at 00c63b8: chain complete, verdicts cut off
========================================================================

A clean clone of ``00c63b8`` beside the project, where the specification's lock can be read, ran ``make -j32
signoff`` from the model's vectors and synthesis with nothing reused, for all five configurations: the partition,
the top, the reduced revision and both eco1 revisions. Every tool run took one of two slots of 7 threads through
``flow/slot.py``: a stage of the chain either slot, ahead of any waiting check; a sign-off run or an own check the
check slot, and the chain's too once ``build/slots/chain.done`` marked the chain's end.

The chain ended and gave the same databases as release 1.1 and ``runs/027``. Of the verdicts, the partition's
sign-off and six own checks had passed, and the base eco1 revision had passed ``signoff run --release``, when the
machine was replaced with its build, some minutes after 05:17, during the top's sign-off run. So release 1.2 was not
declared. Its build runs again at ``b475f39`` (README, Status). This record keeps what ran and what it measured.

The run in two parts
--------------------

The first ``make -j32 signoff`` (2026-12-26 20:17:53 to 2026-12-27 01:38) built the partition, the top, the reduced
revision and the base's eco1 revision to their views, except the eco1 revision's SDC views, and gave the
partition's verdicts. It was stopped by SIGTERM to its process group, with the reduced eco1 revision 21 minutes
into its detailed route. make deletes only the target of a recipe that fails; the detailed route's database was
not written, so its stage ran again.

A second ``make -j32 signoff`` on the same build at the same commit started at 2026-12-27 02:03:45. It found every
stage up to date by content (``flow/stamp.py``) up to the base eco1 revision's clock reports and views, which ran
again since the first make had not written their stamp, and the reduced eco1 revision's detailed route, which ran
whole. Each verdict rule is forced, so the verdicts below are the second make's.

The record rows of the eco1 revisions
-------------------------------------

``runs/signoff.csv`` at ``00c63b8`` held the eco1 rows written by the ``--record`` runs of ``runs/027``, whose
``levels`` check had failed on that build, so that their ``power_mw`` (28.4 mW) was the top's alone. With ``levels``
passing, the sign-off counts each partition at its own run (193.8 mW on the base eco1 revision), and ``record``,
which wants the main figures within 2% of the file, would fail make's eco1 verdicts and both ``--release`` runs.
So each eco1 configuration was to run ``signoff run --record`` on this build before make's eco1 verdicts. The base
eco1 revision's row, from its ``--record`` run below, is committed at ``b475f39``::

    -deskew_eco1,power_mw,28.4369
    +deskew_eco1,power_mw,193.803

The reduced eco1 revision's row was not written (below).

The chain
---------

From ``build/slots/log``, run time of each stage (minutes):

.. list-table::
   :header-rows: 1

   * - stage
     - partition
     - top
     - reduced revision
     - base, eco1
     - reduced, eco1
   * - synthesis
     - 3.2
     - 1.4
     - the base's netlist
     - 1.5
     - the base eco1 netlist
   * - floorplan, grid
     - 0.2, 0.7
     - 0.3, 1.6
     - cut from the base's final database, with its global route: 2.1
     - the base's final database
     - the reduced revision's final database
   * - global placement, detailed placement
     - 3.3, 1.7
     - 4.8, 2.2
     - the base's
     - the ECO's logic stage: 1.1
     - the ECO's logic stage: 1.4
   * - clock tree
     - 2.7
     - 4.7
     - the base's
     - the base's, with the new flops on its leaves
     - the same
   * - global route
     - 9.2
     - 9.3
     - in the cut
     - 1.4 (incremental)
     - 1.7 (incremental)
   * - detailed route
     - 29.7
     - 44.0
     - 44.9
     - 66.6
     - 66.0 (second make; the first make's 21 minutes were lost)
   * - extraction, routed ECO (with its detailed route)
     - 0.3, 20.8
     - 0.4, 40.1
     - 0.6, 51.1
     - 0.5, 53.9
     - 0.5, 56.5
   * - from the first stage to the last view
     - 1 h 15 min (20:17:54 to 21:33:28)
     - 1 h 53 min from its floorplan (21:33:53 to 23:26:27); its synthesis ran at the start, beside the
       partition's
     - 1 h 50 min (23:26:28 to 01:16:02)
     - 2 h 12 min to its Liberty views in the first make (23:24:53 to 01:37:02); clock reports and views again in
       the second (02:04:02 to 02:09:39)
     - the logic and global route in the first make (01:09:34 to 01:17:43), then 2 h 11 min in the second
       (02:04:04 to 04:14:47)

The stages of two levels ran side by side where they could: the top's final reports and views beside the base eco1
revision's logic stage, the reduced revision's chain beside the base eco1 revision's, and then the two eco1
revisions. The chain's last view was written at 04:14:47 in the second make: 5 h 20 min of the first make's time
up to the stop and 2 h 11 min of the second's, 7 h 31 min in all, 21 minutes of it the lost
detailed route.

In the second make the reduced eco1 revision's detailed route took the check slot at 02:04, since the base eco1
revision's clock reports held the chain's. From 02:09:39, when that revision's last view was written, the chain's
slot was free, and no check may take it before the chain's end: two of the waiting ``signoff run`` invocations
outside make (below) ran there, through ``flow/slot.py chain``. Without them the chain's slot would have stood idle
for an hour. The rule that keeps checks off the chain's slot is the slots' design, and a restart in mid-chain is
where it costs; it is listed as open in the README.

Placements and final databases
------------------------------

- ``3_place.odb``: partition ``158ad3b9…``, top ``8687072a…``, both equal to release 1.1's.
- ``6_final.def``: the partition (``344717aa…``), the top (``7ccc76fb…``) and the reduced revision (``676425a9…``)
  equal release 1.1's build; the base eco1 revision's (``4036e6b8…``) and the reduced eco1 revision's
  (``9fec9e6f…``) equal those of ``runs/027``.
- The partition's Liberty views equal release 1.1's.

The routed ECOs::

    tributary:       [INFO FLW-0094] 1 nets split and 0 drivers upsized for slew
                     [INFO FLW-0089] 3 nets to route again
                     [INFO FLW-0080] SLVT 8670 of 48206 cells (18.0%)
    deskew:          [INFO FLW-0094] 0 nets split and 37 drivers upsized for slew
                     [INFO RSZ-0032] Inserted 495 hold buffers.
                     [INFO FLW-0089] 1086 nets to route again
                     [INFO FLW-0080] SLVT 3679 of 36331 cells (10.1%)
    deskew_reduced:  [INFO FLW-0094] 0 nets split and 9 drivers upsized for slew
                     [INFO RSZ-0032] Inserted 34 hold buffers.
                     [INFO FLW-0089] 98 nets to route again
                     [INFO FLW-0080] SLVT 3685 of 36371 cells (10.1%)
    deskew_eco1:     [INFO FLW-0125] repair of the new logic: 13 old cells given their old size back
                     [INFO FLW-0103] leaf clknet_leaf_90_clknet_tap_east_regs: 65.6 ps at TT, 7 of its 15 flops that are not held moved
                     [INFO FLW-0094] 3 nets split and 9 drivers upsized for slew
                     [INFO RSZ-0032] Inserted 192 hold buffers.
                     [INFO FLW-0101] round 0: 0 held cells took their masters back
                     [INFO FLW-0089] 414 nets to route again
                     [INFO FLW-0080] SLVT 3958 of 40254 cells (9.8%)
    deskew_reduced_eco1:
                     [INFO FLW-0125] repair of the new logic: 14 old cells given their old size back
                     [INFO FLW-0104] 0 flops moved to other clock leaves
                     [INFO FLW-0094] 4 nets split and 5 drivers upsized for slew
                     [INFO RSZ-0032] Inserted 179 hold buffers.
                     [INFO FLW-0101] round 0: 0 held cells took their masters back
                     [INFO FLW-0089] 379 nets to route again
                     [INFO FLW-0080] SLVT 3950 of 40286 cells (9.8%)

Every detailed route, the ECOs' included, ended with 0 violations.

Verdicts
--------

Of the second make's verdicts, these had ended when the machine was replaced, some minutes after 05:17, with its
build:

.. list-table::
   :header-rows: 1

   * - verdict
     - result
     - ran
   * - ``tributary`` sign-off
     - SIGNOFF PASS, 29 checks
     - 04:13 to 04:38
   * - ``check-targets-tributary``, ``check-scan-shift-tributary``
     - PASS
     - beside the chain
   * - ``check-four-state``, ``check-four-state-eco1``, ``check-latency``, ``check-latency-eco1``
     - PASS
     - beside the chain
   * - ``check-targets-deskew``
     - ran 05:12 to 05:13; its verdict file was lost with the build before it was read
     -
   * - ``deskew`` sign-off
     - running from 04:38, not ended
     -

No other verdict ran: the reduced revision's and both eco1 revisions' sign-offs, their own checks, the pin
comparisons and the hand-off folders.

``signoff run --record`` and ``--release`` on the eco1 revisions
----------------------------------------------------------------

Each ran into a folder of its own (``build/signoff/NAME.record``, ``build/signoff/NAME.release``) at ``-j 7``,
through ``flow/slot.py chain`` beside the second make, so that it took a free slot ahead of make's waiting checks.
``--release`` and ``--record`` cannot be given together, and ``--release`` needs the record rows, so each
configuration ran ``--record`` first.

- ``deskew_eco1 --record``, 02:12 to 03:01: SIGNOFF PASS, 30 checks passed, N/A for ``antenna``, ``rebuilt``,
  ``faults`` and ``record`` (which ``--record`` writes rather than judges). It wrote the row above.
- ``deskew_eco1 --release``, 03:03 to 03:56, on the new row::

      SIGNOFF PASS deskew_eco1: 31 passed; N/A antenna, rebuilt, faults

- ``deskew_reduced_eco1 --record``, 04:14:49 to 05:12: SIGNOFF FAIL on ``levels`` alone, "tributary: no run of its
  own has judged this GDS". It had started 86 seconds after make's own ``tributary`` sign-off (04:13:23 to 04:38),
  which empties ``build/signoff/tributary`` when it starts and writes its report when it ends, and ``levels`` read
  that folder while it was empty. A top's run must not start while a run of the partition is under way. Inside make
  that holds from ``f63e7a5``, where each top's sign-off waits for the partition's verdict (``make check-dry-run``
  checks the wait); outside make it is the order in which runs are started.
- A second ``deskew_reduced_eco1 --record``, started 05:16:54 once the partition's report was back, was lost with the
  machine.

Results
-------

The figures of the base eco1 revision, from its ``--release`` run (``report.json`` of
``build/signoff/deskew_eco1.release``, read before the build was lost):

.. list-table::
   :header-rows: 1

   * - figure
     - deskew_eco1
   * - SLVT share
     - 9.8%
   * - setup at SS, hold at FF (hold at SS)
     - +3.13 ps, +10.0 ps (+31.5 ps)
   * - port skew at SS, TT, FF (limit 47.05 ps); clock-pin slew
     - 44.1, 43.6, 41.5 ps; 54.8 ps
   * - static IR drop, top alone (VDD, VSS)
     - 1.834%, 1.854%
   * - power at TT, each partition counted at its own run
     - 193.80 mW
   * - cells placed, cell area, synthesized cells
     - 40,254; 5,106.35 um2; 31,461
   * - cells added, removed, resized, moved; nets rerouted (``frozen``)
     - 4,773, 850, 184, 0; 8,269
   * - mutants, control mutants
     - 27 of 30 caught (one proved equivalent), 19 of 20
   * - coverage
     - 99.717% of lines, 99.148% of branches
   * - ``frozen`` items, ``record`` items
     - 7 of 7, 17 of 17

Setup, hold, port skew, clock-pin slew, SLVT share and the ``frozen`` figures equal ``runs/027``'s; the
power does not, since ``runs/027`` counted the top alone. The Liberty views' mean register latency at SS, TT
and FF was 430.9, 339.7 and 286.6 ps for the base eco1 revision and 430.7, 339.5 and 286.4 ps for the reduced one.

Not run
-------

- No verdict of the reduced revision or of either eco1 revision came from make, and the reduced eco1 revision has
  no passing sign-off run in this build. Release 1.2 was not declared.
- The chain ran in two makes: the first was stopped in the reduced eco1 revision's detailed route, and a second make
  on the same build ran that stage again and the rest of the chain.
- The ``--record`` and ``--release`` runs ran beside the second make, not in it.
- The build is lost, so none of these databases can be read again; the next run of release 1.2 builds them anew at
  ``b475f39``, whose stage inputs equal ``00c63b8``'s.
