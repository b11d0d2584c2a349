026: the eco1 ECO on the release 1.1 tops, first pass
=====================================================

The functional ECO of run 025 ran on the release 1.1 databases of both revisions, in a build copied from the
release build of run 022 (every stage of release 1.1 up to date by its content stamps), with
``make CHAIN= THREADS=7 deskew_eco1`` and ``make CHAIN= THREADS=7 deskew_reduced_eco1`` side by side, at ``e95d12b``
for the stages from the global route on. The flow is the specification's (The ECO on the routed tops). Both makes
ended with exit 0, through the final stage, GDS, reports and views. The sign-off of the eco1 revisions did not run.

.. list-table:: Final databases, the project's final report on the extracted parasitics
   :header-rows: 1

   * - figure
     - release 1.1 base
     - base, eco1
     - reduced, eco1
   * - setup at SS, ``func``
     - +8.0 ps
     - -3.2 ps (2 endpoints, -5.0 ps in all)
     - +1.7 ps
   * - hold at SS and FF, ``func``
     - +30.2, +13.7 ps
     - +33.6, +12.6 ps
     - +34.7, +13.1 ps
   * - setup at FF
     - +96.1 ps
     - +92.9 ps
     - +92.6 ps
   * - cells, cell area
     - 40,784, 4,703.3 um2
     - 44,458, 5,186.6 um2
     - 44,534, 5,191.7 um2
   * - SLVT share after the routed ECO
     - 10.1%
     - 10.0% (3,997 of 40,005 counted)
     - 9.9%

The two endpoints that miss on the base revision are the ring's adder, ``u_estimator.tone_sum_im[3][34]_reg``
(-3.2 ps) and ``tone_sum_im[3][37]_reg`` (-1.8 ps), as review E2 expected.

Logic and placement
-------------------

``flow/eco_compare.py`` found 213 sinks changed (211 register bits and two SRAM write-data pins), 465 new flops and
one removed, and proved 8,446 other sinks unchanged. ``flow/eco_logic.py`` then gave on both revisions:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - reduced
   * - cells added (465 flops, 706 buffers and inverters, 3,024 gates; 210 SLVT)
     - 4,195
     - 4,195
   * - cells removed (849 dead gates, 1 flop)
     - 850
     - 850
   * - nets created, removed, with other pins
     - 4,195, 850, 1,301
     - 4,195, 850, 1,295
   * - new cells' move from their targets, mean and largest
     - 17.8, 68.6 um
     - 17.2, 63.4 um
   * - clock leaves that took new flops, largest leaf
     - 60, 33 sinks (21 before)
     - 57, 34 sinks
   * - top scan chains after the ECO
     - 8 of 492 to 497 flops
     - the same rule

Every old cell kept its place, the placement was legal, and no new cell lies in the soft blockage between the Y
partitions; the new cells lie at x 380 to 421 um, y 37 to 153 um.

Two placements were tried before this one. Legalized straight from their targets (the weighted mean of the pins
they connect to), the new cells stood as one block round the estimator's registers, and the global route of the
base revision kept overflow through 60 iterations and stopped with 2 left (``GRT-0116``, 124,946 um of wire). Spread
by the global placer among the locked cells at the top's density of 0.60 and padding of 1 site, the same nets
routed with no overflow.

Repair before routing
---------------------

The copied cones come from synthesis unbuffered: the ring's enable drove 417 loads and one inverter 195, and the
first global route timed the ring's paths at -6,883 ps. ``flow/eco1_grt.tcl`` now repairs on placement estimates
with every net that kept its wires held, and gives back their old size to the old cells that the repair resized:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - reduced
   * - buffers inserted for slew, capacitance and fanout
     - 84 in 33 nets
     - 88 in 34 nets
   * - buffers inserted for setup, cells resized
     - 45, 159
     - 69, 182
   * - worst setup at SS on placement estimates, before and after
     - -5,989.3 ps, +5.6 ps
     - -5,917.9 ps, +5.4 ps
   * - old cells given their old size back
     - 21
     - 23
   * - nets routed, overflow
     - 5,625, 0
     - 5,645, 0

The first detailed route of the base revision ran with 7 old cells left at their new size, whose kept wires no
longer reached their pins; after 61 minutes and no violation it stopped on ``nets are left unrouted``, before
writing its database. The old sizes are now restored, and the routed ECO sizes old cells where they fit and
reroutes their nets.

Detailed route
--------------

The router keeps the old wires for its first three passes, so the violations fall slowly until the fourth:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - last
     - time at 7 threads
   * - base
     - 10,212
     - 3,166
     - 2,954
     - 457
     - 15
     - 0 (pass 7)
     - 62 min
   * - reduced
     - 10,476
     - 3,022
     - 3,023
     - 477
     - 0
     - 0 (pass 4)
     - 61 min

Routing every net with a pin within 2 um of a new cell afresh as well (14,096 more nets) was tried on the reduced
revision and stopped: it still had 6,008 violations at the end of its first pass after 27 minutes.

Routed ECO
----------

The routed ECO (``flow/eco.tcl`` with the reduced revision's ``KEEP_LAYOUT``, so the trunk and the leaves stay)
read the extracted routed databases with the worst setup at SS of -63.7 ps (base) and -45.0 ps (reduced). The
worst paths are the ring's adder, as review E2 expected, now a chain of 24 cells of 942 ps from
``u_estimator.cross_write_data[0]_reg`` to ``u_estimator.tone_sum_re[3][29]_reg``, whose capture leaf comes 59 ps
before its launch leaf::

    u_estimator.tone_sum_re[3][29]_reg/D (SDFHx1_ASAP7_75t_L) 1399.1 1462.8  -63.7 (VIOLATED)
    u_csr.csr_read[1]_reg/D (SDFHx1_ASAP7_75t_L)              1347.4 1403.3  -55.9 (VIOLATED)
    u_estimator.tone_sum_re[3][33]_reg/D (SDFHx1_ASAP7_75t_L) 1404.3 1456.9  -52.6 (VIOLATED)
    u_estimator.real_hold[26]_reg/D (SDFHx1_ASAP7_75t_L)      1399.8 1441.2  -41.4 (VIOLATED)

Old paths such as ``u_csr.csr_read`` and ``real_hold`` also fail, where the new flops moved the latency of the
leaves that they joined. The Vt swaps took the worst to -13.0 ps (base, 290 cells) and -12.0 ps (reduced, 147
cells), and could do no more. Hold repair then found 178 and 182 endpoints and inserted 190 and 201 buffers, and
the setup repair, by sizing without SLVT, reported +3.7 ps (base) and +4.4 ps (reduced) on its own timing, in
which the nets that it had changed had no parasitics (``EST-0027``). The reroute of the 433 and 439 changed nets
left 1,112 and 1,067 violations after the router's first pass, again with the old wires held for three passes.

The reroute of the changed nets converged to no violation at the router's sixth pass on both revisions (base
1,112, 92, 76, 10, 2, 0; reduced 1,067, 79, 68, 5, 4, 4, 0). The logic stage took 2 minutes, the global route
stage about 5, the detailed route 62 and the routed ECO about 45, so each revision took about 2 h from the
release database to its views at 7 threads, with the two side by side.

Two own checks ran on the final databases. ``make check-pins-eco1`` passed its three comparisons: each eco1
revision has its release's die and every pin shape, and the two eco1 revisions differ by the reduced revision's
strip alone (``compare_pins: PASS`` three times). ``make check-targets-deskew_eco1`` and
``check-targets-deskew_reduced_eco1`` passed (``TARGETS PASS``, and ``3 of the base's strip not judged`` on the
reduced one): SLVT 10.0% of 40,005 cells on the base, channels of 6.46 and 9.77 um, no cell in the north strip.

Not run
-------

- ``signoff run`` on either eco1 revision, the other own checks (scan shift, summed IR, flat timing),
  ``make eco1-frozen`` and the hand-off folders. Every timing figure above is the project's own final report, not
  sign-off's.
- ``make eco1-frozen``, so the sign-off's lists of removed cells and added flops are not committed.
