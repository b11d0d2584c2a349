022: release 1.1, make signoff of a clean clone beside the project at bcc6710
=============================================================================

A clean clone of ``bcc6710`` beside the project, where the specification's lock can be read, ran ``make -j32
signoff`` from the model's vectors and synthesis with nothing reused. Every tool run took one of two slots of 7
threads through ``flow/slot.py``: the chain's stages the chain's slot, the sign-off runs and own checks the check
slot, and the chain's slot too once ``build/slots/chain.done`` marked the chain's end. ``bcc6710`` carries
``efb5582`` (the top's trunk balanced before its Vt swaps, ``runs/019``) and the reduced revision's die-area goal of
at most 73,173.4 um2 (``runs/020``).

The run in two parts
--------------------

The first ``make -j32 signoff`` (2026-12-25 21:03 to 2026-12-26 02:34) built all three configurations to their
views, GDS and reports, and gave its first verdicts. It was stopped with SIGTERM to its process group six minutes
after the chain's last stage, while make ran the remaining verdicts, to land the work of that session in time. No
stage's database was lost: make deletes only the target of a recipe that fails, and the stop reached only sign-off
runs and own checks. The reduced revision's scan shift, cut off after 340 of 912 cycles, wrote ``FAIL``; that was
the stop, not a result.

A second ``make -j32 signoff`` on the same build at the same commit (2026-12-26 02:54:30 to 05:10:13, 2 h 16 min, its
largest process 8.7 GiB) found every stage
up to date by content (``flow/stamp.py``: no tool of the chain ran) and ran every verdict afresh, since each verdict
rule is forced. Every verdict below comes from the second make. Between the two, four ``make -n signoff`` dry runs
on the build (02:54:02 to 02:54:21) wrote a ``PASS`` verdict for each own check without running it, since the
verdict rule named ``$(MAKE)``; the second make wrote each of those verdicts again from its own run (the slot log
gives each check's start and end after 02:54:30). That defect is corrected after the release, in ``b0dd8c2``, with
``make check-dry-run`` in ``make ci``.

So the release is one chain of one make from a clean clone, and its verdicts are those of a second make on that
build, with nothing built again in between.

The chain
---------

From ``build/slots/log`` of the first make, run time of each stage and its wait for the chain's slot (minutes):

.. list-table::
   :header-rows: 1

   * - stage
     - partition
     - top
     - reduced revision
   * - synthesis
     - 4.1
     - 1.9 (after a wait of 4.1 behind the partition's)
     - the base's netlist
   * - floorplan, grid
     - 0.3, 1.3
     - 0.3, 2.1
     - cut from the base's final database: 2.1
   * - global placement, detailed placement
     - 5.2, 2.5
     - 7.4, 3.1
     - the base's
   * - clock tree
     - 4.8
     - 6.7
     - the base's
   * - global route
     - 14.9
     - 12.9
     - in the cut
   * - detailed route
     - 35.6
     - 48.2
     - 38.1
   * - extraction, routed ECO (with its detailed route)
     - 0.5, 26.6
     - 0.3, 41.3
     - 0.3, 41.6
   * - final, reports, GDS, clock reports, views
     - 8.8 from the final stage's start to the last view
     - 89.9 from the final stage's start to the last view, 78.5 of it waiting (below)
     - 6.6
   * - from the first stage to the last view
     - 1 h 47 min (21:03:41 to 22:50:15)
     - 3 h 32 min (22:50:16 to 02:22:27), 2 h 03 min to its final database
     - 1 h 32 min (00:56:13 to 02:28:24)

The chain ended at 02:28:24, 5 h 25 min after it started; release 1.0's took 5 h 53 min at ``make -j2 THREADS=14``
(``runs/018``). No stage of the chain waited behind a check. At 7 threads each stage took longer than at 14: the
partition's detailed route 35.6 minutes against 23, the top's 48.2 against 36, but the two slots never shared the
cores with a third run of 14 threads.

Of the 89.9 minutes from the top's final stage to its last view, its own twelve runs took 7.5. Its TT view and FF
clock report waited 38.7 minutes behind the reduced revision's detailed route, and its SDC views 41.6 minutes behind
the reduced revision's ECO: each view and report is a tool run of its own, and the reduced revision's cut needed
only the top's final database, so the two took the chain's slot in turn. The top's checks read those views, so
they could not start either. The check slot ran nothing from 23:57, when the partition's ``--record`` run ended,
to 02:22, except the top's ``signoff run --release`` (01:22 to 02:00), started outside make once the top's GDS
was written. After the release, ``b0dd8c2`` makes the cut wait for the
top's GDS, reports and views, about 8 minutes of the chain's slot, so that the top's checks run beside the reduced
revision's chain; that has not run in a chain yet.

Both placements equal those of release 1.0 to the byte (md5 of ``3_place.odb`` at both levels). The routed ECOs::

    tributary:       [INFO FLW-0094] 1 nets split and 0 drivers upsized for slew
                     [INFO FLW-0089] 3 nets to route again
                     [INFO FLW-0080] SLVT 8670 of 48206 cells (18.0%)
    deskew:          [INFO FLW-0094] 0 nets split and 37 drivers upsized for slew
                     [INFO RSZ-0032] Inserted 495 hold buffers.
                     [INFO FLW-0089] 1086 nets to route again
                     [INFO FLW-0080] SLVT 3679 of 36331 cells (10.1%)
    deskew_reduced:  [INFO FLW-0102] die 422.928 x 173.016 um, core north edge at 172.800 um, 1868 rows kept
                     [INFO FLW-0103] 450 nets to route again
                     [INFO FLW-0105] 69 north pins moved 19.224 um south
                     [WARNING FLW-0098] net sweep_start is over the slew limit, and INVx5_ASAP7_75t_R has no room in place of _30899_
                     [INFO FLW-0094] 0 nets split and 9 drivers upsized for slew
                     [INFO RSZ-0032] Inserted 34 hold buffers.
                     [INFO FLW-0089] 98 nets to route again
                     [INFO FLW-0080] SLVT 3685 of 36371 cells (10.1%)

Every detailed route, the ECOs' included, ended with 0 violations.

Verdicts
--------

``build/verdicts/summary.txt`` of the second make, which exited 0::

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

Each verdict file was written between 02:54:33 and 05:10:13, by the second make. The reduced revision's goals,
``frozen`` and ``record``::

    PASS  frozen       5 of 5 items passed, 190 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s

The pin comparison::

    pins compared: east 385, north 69, south 82, supply 2, west 385
    compare_pins: PASS

``make signoff`` built and checked both hand-off folders (``check_handoff: build/handoff/deskew_reduced: 13
files``, and 13 for the base).

``signoff run --release`` and ``--record``
------------------------------------------

Each ran into a folder of its own (``build/signoff/NAME.release``, ``build/signoff/NAME.record``) at ``-j 7``,
through the check slot. ``--release`` and ``--record`` cannot be given together (``SIGNOFF ERROR``), so each
configuration ran twice::

    tributary --release (23:22 to 23:40):       SIGNOFF PASS tributary: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    deskew --release (01:22 to 02:00):          SIGNOFF PASS deskew: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    deskew_reduced --release (03:04 to 03:47):  SIGNOFF PASS deskew_reduced: 31 passed; not applicable: antenna, rebuilt, faults
    tributary --record (23:40 to 23:57):        SIGNOFF PASS tributary: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    deskew --record (03:47 to 04:27):           SIGNOFF PASS deskew: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    deskew_reduced --record (04:27 to 05:06):   SIGNOFF PASS deskew_reduced: 30 passed; not applicable: antenna, rebuilt, faults, record

Under ``--record`` the ``record`` check does not apply, since the run writes the rows. ``runs/signoff.csv`` now
holds the rows of these three runs, in place of those of ``runs/015`` (top) and ``runs/017`` (reduced revision);
the partition's came from this run already.

The slot that a check takes is not first come, first served: a waiting run polls every 5 s, and the queue of
``--release`` and ``--record`` runs, started beside the second make, took the slot again each time it freed it.
make's own sign-off of the partition waited 1 h 58 min (02:54 to 04:52) for that reason, and the second make took
2 h 16 min, where its own verdicts took 2 h 27 min of slot time, about 1 h 14 min in two slots.

Results
-------

Sign-off figures from the ``--release`` runs, own checks from the second make:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 (``runs/018``)
     - ``runs/019`` and ``runs/020`` (release 1.0's build, ECO again)
     - release 1.1 (this run)
   * - verdicts
     - SIGNOFF PASS at both levels, also under ``--release``; reduced SIGNOFF OPEN on its die-area goal
     - SIGNOFF PASS at both levels; reduced SIGNOFF PASS with the goal restated (``runs/020``)
     - SIGNOFF PASS on all three, each also under ``--release``
   * - partition setup at SS, hold at FF
     - +5.2 ps, +5.1 ps
     - the same partition
     - +5.2 ps, +5.1 ps
   * - top setup at SS, hold at FF
     - +10.5 ps, +8.1 ps
     - +8.0 ps, +8.1 ps
     - +8.0 ps, +8.1 ps
   * - reduced setup at SS, hold at FF
     - +10.9 ps, +6.9 ps
     - +10.9 ps, +8.2 ps
     - +10.9 ps, +8.2 ps
   * - Vt swaps, hold buffers, nets routed again in the top's ECO
     - 2,313, 497, 1,090
     - 32, 495, 1,086
     - the same as ``runs/019``
   * - SLVT share, top and reduced
     - 11.2%, 11.2%
     - 10.1%, 10.1%
     - 10.1% (3,679 of 36,331), 10.1% (3,685 of 36,371)
   * - port skew at SS, TT, FF, top; reduced
     - 39.7, 40.1, 38.6 ps; 39.7, 40.1, 38.5 ps
     - 40.1 ps at TT; not recorded
     - 39.7, 40.1, 38.6 ps; 39.7, 40.1, 38.5 ps (limit 47.05 ps)
   * - clock-pin slew at TT, partition and top
     - 54.5, 54.8 ps
     - 54.8 ps (top)
     - 54.5, 54.8 ps (limit 60 ps)
   * - IR drop VDD, VSS: partition; top; summed
     - 0.648%, 0.646%; 1.827%, 1.850%; 2.475%, 2.496%
     - the same (top)
     - 0.648%, 0.646%; 1.827%, 1.850%; 2.475%, 2.496% on both revisions
   * - flat timing, both revisions
     - setup +5.2 ps at SS, hold +29.2 ps at SS and +6.9 ps at FF
     - the same
     - the same, both modes
   * - placed cells, cell area, power at TT: partition
     - 48,206, not recorded, 41.34 mW
     - the same partition
     - 48,206, 6,282.0 um2, 41.34 mW
   * - the same, top
     - 36,333, 4,574 um2, 192.79 mW
     - 36,331, 4,573 um2, 192.74 mW
     - 36,331, 4,573.5 um2, 192.74 mW
   * - the same, reduced
     - 36,370, 4,576 um2, 192.81 mW
     - 36,371, 4,576.5 um2, 192.76 mW
     - 36,371, 4,576.5 um2, 192.76 mW
   * - die area, reduced
     - 73,173.31 um2 against at most 73,173 (open)
     - against at most 73,173.4 (pass)
     - 73,173.31 um2 against at most 73,173.4 (pass)
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0
     - pass, pass, 0 at all three
   * - mean register latency of the top's views at SS, TT, FF
     - 426.5, 336.2, 283.7 ps
     - not recorded
     - 426.5, 336.2, 283.7 ps (reduced 426.5, 336.1, 283.6)
   * - hand-off folders
     - both built, 13 files each
     - both built, 13 files each
     - both built, 13 files each

The route pictures in ``runs/`` drawn again from this build, with the command of the make rule, are byte for byte
those of ``runs/018``.

Not run
-------

- The release is not one make from vectors to the last verdict: the first make was stopped after its chain, and a
  second make on the same build gave every verdict. No stage ran in the second make.
- The ``--release`` runs of the partition and the top ran beside the first make, the reduced revision's beside the
  second, on the same build; none of them was part of a make.
- The order of ``b0dd8c2`` (the reduced revision's cut after the top's views) and its dry-run check have not run
  in a chain; the release is the build of ``bcc6710``.
- A session's time does not hold a second whole release run here: the chain took 5 h 25 min and the verdicts
  another 2 h 16 min, with the ``--release`` and ``--record`` runs beside them.
