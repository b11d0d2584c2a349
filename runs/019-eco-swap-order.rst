019: the routed ECO balances the top's trunk before its Vt swaps
================================================================

Since ``runs/014`` the routed ECO made its Vt swaps before the trunk's balance, because the balance's stages go in
after the global router's incremental start and the swaps were kept out of that session. The swaps so answered
a clock that sign-off never saw: in ``runs/018`` they took 2,313 cells of the top one flavour faster, in four
rounds, for a worst of -55.1 ps, most of which the balance that followed would have removed. The ECO now opens an
incremental session of the router for the balance alone and closes it before the swaps, then opens a second one for
the buffer ECO (``efb5582``). Only the order changes. The partition has no trunk, so its ECO does the same steps as before.

The run
-------

The change ran in a clone of the project beside it, on a copy of the release build of ``runs/018``. Every stage
before the routed ECO had unchanged inputs and was not redone. The partition's ECO ran again by ``make``
(``THREADS=4``) and wrote a database equal to the byte to that of ``runs/018``, so its final stage and views were
not redone. The top's ECO ran at 8 threads with the commands of its make rule, since ``make -o`` on the partition's
views still walked into the partition's chain. Then ``make -j2 THREADS=7 signoff`` built the top's final database,
GDS and views, the whole reduced revision from its cut on, every verdict and every own check. The run's ECO script
differed from the committed one only in the wording of one comment.

The top's ECO::

    [INFO FLW-0055] trunk balanced (extracted): east 513.0, west 504.9, channels 512.8, partitions_0 507.1, partitions_1 516.9 ps, 9 stages added
    [INFO FLW-0082] round 0: 3 paths under 3.0 ps, 32 cells swapped, worst 6.7 ps
    [INFO FLW-0083] 32 cells swapped
    [INFO RSZ-0032] Inserted 495 hold buffers.
    [INFO FLW-0089] 1086 nets to route again
    [INFO FLW-0080] SLVT 3679 of 36331 cells (10.1%)

``eco_slack.rpt`` read -55.1 ps before the ECO, -25.3 ps after the balance and +6.7 ps after the swaps. The
balance added the same 9 stages with the same arrivals as in ``runs/018``. The second incremental session of the
router raised no error, and the detailed route ended with 0 violations (43 minutes at 8 threads, beside the
partition's ECO and another sign-off).

The reduced revision was cut from the new base as before (450 nets to route again), and its ECO kept the base's
layout (``KEEP_LAYOUT=1``). Where the ECO of ``runs/018`` had found no path under its 3 ps margin on the more
swapped base, this one swapped 16 cells on one path::

    [INFO FLW-0082] round 0: 1 paths under 3.0 ps, 16 cells swapped, worst 10.9 ps
    [INFO FLW-0094] 0 nets split and 9 drivers upsized for slew
    [INFO RSZ-0032] Inserted 34 hold buffers.
    [INFO FLW-0089] 98 nets to route again
    [INFO FLW-0080] SLVT 3685 of 36371 cells (10.1%)

Its detailed route after the cut and its ECO's route both ended with 0 violations. Its sign-off is SIGNOFF OPEN
on the die-area goal alone, as in ``runs/018``, with ``frozen`` passing against the new base. Its worst hold path
moved from ``rst_n`` (+6.9 ps at FF) to ``cfg_req_data[19]`` (+8.2 ps at FF).

Results
-------

Sign-off figures, and cells by flavour counted in the top's final netlist without fill and taps:

.. list-table::
   :header-rows: 1

   * - item
     - ``runs/018`` (swaps first)
     - this run (balance first)
   * - Vt swaps
     - 2,313
     - 32
   * - RVT, LVT, SLVT cells of the top
     - 21,656, 10,599, 4,078
     - 23,536, 9,116, 3,679
   * - SLVT share, top
     - 11.2%
     - 10.1%
   * - hold buffers, top
     - 497
     - 495
   * - top setup at SS (sign-off)
     - +10.5 ps
     - +8.0 ps
   * - top hold at FF (sign-off)
     - +8.1 ps (``cfg_req_data[6]``)
     - +8.1 ps, the same path
   * - data slew, worst at SS
     - 0.3043 ns (``wire13427/A``)
     - 0.3043 ns, the same pin
   * - port skew at TT, clock-pin slew
     - 40.1 ps, 54.8 ps
     - 40.1 ps, 54.8 ps
   * - IR drop VDD, VSS (top)
     - 1.827%, 1.850%
     - 1.827%, 1.850%
   * - cell area, power at TT
     - 4,574 um2, 192.79 mW
     - 4,573 um2, 192.74 mW
   * - flat timing
     - setup +5.2 ps at SS, hold +29.2 ps at SS and +6.9 ps at FF
     - the same
   * - reduced revision
     - setup +10.9 ps, hold +6.9 ps at FF, 36,370 cells, 192.81 mW
     - setup +10.9 ps, hold +8.2 ps at FF, 36,371 cells, 192.76 mW

The swaps had bought 2.5 ps of setup on the top, which the 3 ps ECO margin does not need. At TT the 1,882 fewer
low-Vt cells take the top's cells from 14.42 to 14.37 mW of internal power and from 0.344 to 0.340 mW of leakage,
0.05 mW of 192.8 mW in all, since the SRAMs' 179.3 mW dominate.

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

``make`` ended with ``Error 1`` on the reduced revision's SIGNOFF OPEN line, as in ``runs/018``. The pin comparison
read ``pins compared: east 385, north 69, south 82, supply 2, west 385`` and passed. The chain from the top's
final stage to the last verdict took 2 h 46 min (13:39 to 16:25).

Not run
-------

- This was not a ``make signoff`` of a clean clone: the stages before the routed ECO came from ``runs/018``, and
  the top's ECO ran outside make. Release 1.0 stays the build of ``runs/018``.
- ``signoff run --release`` ran on the top afterwards (``-j 8``, 16:28 to 17:12) and gave
  ``SIGNOFF PASS deskew: 30 passed; not applicable: frozen, antenna, rebuilt, faults``. It was not run on the
  partition, whose database did not change, nor on the reduced revision, which fails under it on the open
  die-area row alone, as in ``runs/018``.
- ``--record`` was not given, so ``runs/signoff.csv`` keeps its rows. ``record`` passed against them.
