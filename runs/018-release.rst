018: release run, make signoff of a clean clone beside the project at 943644f
==============================================================================

A clean clone of ``943644f`` beside the project, where the specification's lock can be read, ran
``make -j2 THREADS=14 signoff`` from the model's vectors and synthesis to the verdicts of both levels, the reduced
revision, every own check, the pin comparison and both hand-off folders, with nothing reused. ``signoff run
--release`` then ran on each configuration, each into its own folder, once make's own verdict of it was written
(the reduced revision's as soon as its results were built).

Thread count
------------

The run used 14 threads a stage, against 8 in ``runs/016``, to fit the chain into one session. The results did not
change with the thread count: the partition's global route and every detailed-route iteration gave the same
violation counts and wire lengths as ``runs/016``, and the sign-off figures of both levels below are the same to
the last digit printed. The detailed route took 23 minutes in the partition (32 at 8 threads) and 36 minutes in the
top (64). The partition took 1 h 19 min, the top 1 h 45 min.

``make -j2`` gives its two slots to whatever is ready. Twice a slot went to own checks while the next stage of
the chain waited: the top's floorplan started 4 minutes after the partition's views, and the reduced revision's
detailed route 31 minutes after its cut (09:32 to 10:03), while the top's sign-off and its scan shift, targets and
flat timing took the slots.

Base
----

Both levels came out as in ``runs/016``: the partition's ECO inserted the same buffers, and the top's ECO made the
same 2,313 Vt swaps, inserted the same 497 hold buffers and routed the same 1,090 nets again::

    [INFO RSZ-0032] Inserted 497 hold buffers.
    [INFO FLW-0089] 1090 nets to route again
    [INFO FLW-0080] SLVT 4078 of 36333 cells (11.2%)

``lock`` now passes at both levels (2 of 2 items), so each level has one check more than in ``runs/016``::

    tributary: SIGNOFF PASS tributary: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    deskew: SIGNOFF PASS deskew: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Reduced revision
----------------

``flow/reduce.tcl`` cut the base as in ``runs/017``, with 10 nets more to route again, since the base now carries
the 497 hold buffers of ``9c13a30``::

    [INFO FLW-0102] die 422.928 x 173.016 um, core north edge at 172.800 um, 1868 rows kept
    [INFO FLW-0103] 450 nets to route again
    [INFO FLW-0105] 69 north pins moved 19.224 um south

The detailed route ended with 0 violations (41 minutes, beside the top's sign-off). The ECO with
``KEEP_LAYOUT=1`` swapped no cell, split no clock leaf, left ``_30899_`` at its size, upsized 9 drivers in place and
needed only 31 hold buffers, against 499 on the base of ``runs/015``::

    [WARNING FLW-0098] net sweep_start is over the slew limit, and INVx5_ASAP7_75t_R has no room in place of _30899_
    [INFO FLW-0094] 0 nets split and 9 drivers upsized for slew
    [INFO RSZ-0032] Inserted 31 hold buffers.
    [INFO FLW-0089] 92 nets to route again

Its sign-off passed every check but the die-area goal, ``frozen`` (ports, logic, pin order, placement and clock
tree against the base's final database) and ``record`` (against the rows of ``runs/017``) among them::

    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 73173 (at most 73173) [open: 73,173.31 um2 against at most 73,173: ...]
    SIGNOFF OPEN deskew_reduced (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, faults

The pin comparison passed::

    die: base 0.000 0.000 422.928 192.240, reduced 0.000 0.000 422.928 173.016
    pins compared: east 385, north 69, south 82, supply 2, west 385
    compare_pins: PASS

Before this run, the rules that build the reduced revision's views, GDS and hand-off folder had not run. They were
tried once on the third ECO database of ``runs/017`` in a scratch clone (``make handoff-deskew_reduced`` with the
base's files taken as built): the folder was built and checked, 13 files, in 4 minutes.

Verdicts
--------

``build/verdicts/summary.txt``::

    tributary: SIGNOFF PASS tributary: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    deskew: SIGNOFF PASS deskew: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    deskew_reduced: SIGNOFF OPEN deskew_reduced (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, faults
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

``make`` then ended with ``Error 1``, since its last step takes only ``SIGNOFF PASS`` and every own check's
``PASS`` as passing, and the reduced revision's line is ``SIGNOFF OPEN``. The chain took 5 h 53 min
(06:22 to 12:15).

``signoff run --release`` (``-j 4``, each into ``build/signoff/NAME.release``)::

    tributary: SIGNOFF PASS tributary: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    deskew: SIGNOFF PASS deskew: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff run signoff/deskew_reduced.toml --release`` started at 11:28, beside make's own sign-off of the
revision, and was stopped before it ended. It ran again on the same build from 12:41 to 13:28
(``-j 8``), and failed on the open die-area row alone, since under ``--release`` an open item fails::

    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 73173 (at most 73173) [open: 73,173.31 um2 against at most 73,173: ...]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL deskew_reduced (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - base (``runs/016``)
     - base, this run
     - reduced (``runs/017``, third ECO)
     - reduced, this run
   * - sign-off
     - SIGNOFF PASS at both levels, ``lock`` not applicable
     - SIGNOFF PASS at both levels, also under ``--release``
     - ``goals`` fails (the run was partial)
     - SIGNOFF OPEN, 30 passed, open: ``goals``
   * - partition setup, hold
     - +5.2 ps, +5.1 ps at FF
     - +5.2 ps, +5.1 ps at FF
     - the same partition
     - the same partition
   * - top setup at SS
     - +10.5 ps
     - +10.5 ps
     - +10.8 ps
     - +10.9 ps
   * - top hold at FF
     - +8.1 ps (``cfg_req_data[6]``)
     - +8.1 ps, the same path
     - +7.3 ps (``rst_n``)
     - +6.9 ps (``rst_n`` to ``u_reset.pin_rst_n_reg/D``)
   * - data slew, worst at SS
     - 0.3043 ns
     - 0.3043 ns (``wire13427/A``), none over
     - 0.3037 ns
     - 0.3043 ns, none over
   * - port skew at SS, TT, FF
     - 39.7, 40.1, 38.6 ps
     - 39.7, 40.1, 38.6 ps
     - 40.1, 40.5, 38.8 ps
     - 39.7, 40.1, 38.5 ps (limit 47.05 ps)
   * - clock-pin slew at TT
     - 54.8 ps
     - 54.8 ps
     - 54.8 ps
     - 54.8 ps
   * - IR drop VDD, VSS (top; summed with the partition)
     - 1.827%, 1.850%; 2.475%, 2.496%
     - 1.827%, 1.850%; 2.475%, 2.496%
     - 1.826%, 1.850%; 2.474%, 2.496% (second ECO)
     - 1.827%, 1.850%; 2.475%, 2.496%
   * - flat timing
     - setup +5.2 ps at SS, hold +29.2 ps at SS and +6.9 ps at FF
     - the same
     - setup +1.9 ps at SS, hold +6.9 ps at FF (second ECO)
     - setup +5.2 ps at SS, hold +29.2 ps at SS and +6.9 ps at FF, both modes
   * - cells, cell area, power at TT
     - 36,333, 4,574 um2, 192.79 mW
     - 36,333, 4,574 um2, 192.79 mW
     - 36,350, 4,575 um2, 192.8 mW
     - 36,370, 4,576 um2, 192.81 mW
   * - DRC, LVS
     - pass
     - pass
     - pass (second ECO)
     - pass
   * - hand-off folder
     - base built afterwards by hand
     - both built by ``make signoff``, 13 files each
     - not built
     - built

Not run
-------

- ``--record`` was not given in this run, so ``runs/signoff.csv`` keeps the rows of ``runs/015`` (top),
  ``runs/012`` (partition) and ``runs/017`` (reduced revision); ``record`` passed against them at every level.
