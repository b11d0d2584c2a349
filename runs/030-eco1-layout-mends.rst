030: the eco1 layout with the mends: the base revision's sign-off, a slew ECO, and the reduced revision's route
==============================================================================================================

The chain of ``runs/029``, on the same build (``/work/rel13``, its ``build`` a folder of its own), went on from its
last saved stage: the reduced revision, then the ECO of both eco1 revisions with the mends. The clone was moved to
``31d6746`` and later to ``86da9f6``, ``6ba84b0`` and ``a028d01`` as the changes below landed; none of those commits
changed a stage input of the partition, the top or the reduced revision. Every stage and sign-off run took one of
two slots of 7 threads through ``flow/slot.py``; three probes in OpenROAD, of 1 and 2 threads, ran beside them.

The base eco1 revision's sign-off failed one check, ``electrical``, on one net over its slew limit, and the reduced
eco1 revision's routed ECO stopped in its detailed route with ``DRT-1231``. A step for each is now in the flow of the
eco1 revisions alone (below). On the base eco1 revision the slew ECO ended with every net within the limit, and
sign-off's ``electrical``, ``slack``, ``frozen``, ``placement`` and ``routing`` pass on its result; the reduced eco1
revision's routed ECO with the retry was still routing when this record was written. Neither eco1 revision has
SIGNOFF PASS from a whole run yet, and the eco1 layout with the mends stays open (README, Status).

The chain
---------

From ``build/slots/log`` (2026-12-28). A ``make -j32 signoff`` was started at 00:28 and stopped at 00:31, 3 minutes
into the two detailed routes, so that checks of the release configurations would not queue ahead of the eco1
revisions' in the check slot; the chain was then made alone (``make -j32 vectors eco1-rtl eco1-vectors
build/slots/chain.done``) and the eco1 revisions' verdicts were started by hand, each through ``flow/slot.py``.

.. list-table::
   :header-rows: 1

   * - run
     - start
     - end
     - result
   * - reduced revision: the cut (``flow/reduce.tcl``)
     - 00:28:26
     - 00:29:59
     - die 422.928 x 173.016 um, 1,868 rows kept, 69 north pins moved 19.224 um south, as in release 1.1
   * - reduced revision: detailed route
     - 00:32:16
     - 01:38:52
     - 66 minutes, no router violation
   * - reduced revision: routed ECO and final database
     - 01:39:09
     - 02:50:03
     - 9 drivers upsized for slew, 34 hold buffers, 98 nets routed again, as in release 1.1; ``6_final.def``
       ``676425a9…``, equal to release 1.1's
   * - base eco1 revision: detailed route
     - 00:32:16
     - 02:00:35
     - 88 minutes; violations by pass 11,567, 3,379, 3,160, 420, 16, 0
   * - base eco1 revision: routed ECO
     - 02:00:59
     - 03:11:33
     - below
   * - base eco1 revision: final database, reports, GDS, views
     - 03:11:33
     - 03:26:46
     -
   * - ``signoff run signoff/deskew_eco1.toml -j 7``
     - 03:31:37
     - 04:23:56
     - SIGNOFF FAIL, 30 passed, ``electrical`` failed (below)
   * - reduced eco1 revision: the ECO's logic stage and incremental global route
     - 02:52:34
     - 02:56:06
     -
   * - reduced eco1 revision: detailed route
     - 02:57:12
     - 04:15:25
     - 78 minutes, no router violation
   * - reduced eco1 revision: routed ECO
     - 04:15:46
     - 04:37:06
     - stopped with ``DRT-1231`` (below)

The base eco1 revision
----------------------

The ECO's stages on the release database of the base revision (``build/deskew/6_final.odb``, the same as release
1.1's):

.. list-table::
   :header-rows: 1

   * - stage
     - base, eco1 with the mends
     - base, eco1 without them (runs/027)
   * - logic: cells added (flops; buffers and inverters; gates; SLVT), removed
     - 4,610 (554; 769; 3,287; 223), 899
     - 4,465 (550; 735; 3,180; 222), 850
   * - repair on placement estimates: old cells given their old size back; worst setup at SS at global route
     - 30; -59.5 ps (``u_estimator.step_shift[2]`` to ``cross_write_data[63]``)
     - 13; -16.0 ps
   * - detailed route: violations by pass, time at 7 threads
     - 11,567, 3,379, 3,160, 420, 16, 0; 88 min
     - 10,992, 3,613, 3,351, 454, 2, 0; 65 min
   * - routed ECO: worst setup at SS on the routed extraction, before and after the Vt swaps
     - -34.8 ps (after the first round), -8.3 ps (274 cells swapped)
     - -38.6 ps, -8.3 ps (204 cells swapped)
   * - routed ECO: nets split and drivers upsized for slew; hold buffers; held cells given their masters back;
       nets routed again, router passes
     - 3 and 9; 201 for 190 endpoints; 1 (``u_link.pending_index[0]_reg``); 429: 690, 60, 54, 11, 3, 0
     - 3 and 9; 192 for 182 endpoints; 0; 414: 741, 75, 59, 1, 0
   * - SLVT share
     - 9.8% (3,975 of 40,380 counted)
     - 9.8% (3,958 of 40,254)

``signoff run signoff/deskew_eco1.toml -j 7`` (with ``signoff/deskew_eco1.frozen.toml`` written again by
``flow/eco1_frozen.py`` from this database: 899 cells removed and 554 flops added)::

    SIGNOFF FAIL deskew_eco1 (not signed off): 30 passed; failed: electrical; not applicable: antenna, rebuilt, faults

``electrical``: 11 of 13 items passed; ``slew/func/SS`` and ``slew/shift/SS`` failed with "14 pins over; worst
place12046/A 0.3423 ns (at most 0.32), place12042/A 0.342 ns (at most 0.32)". Every other check passed, among
them ``frozen`` (7 of 7, no change outside the listed names), ``levels``, ``lvs``, ``drc``, ``equiv``,
``gatesim``, ``mutants`` (27 of 30 and 19 of 20 in the control draw, the survivors of runs/029) and ``bench``.

.. list-table:: Figures of that run, beside release 1.1's base (run 022) and the eco1 pass without the mends (run 027)
   :header-rows: 1

   * - figure
     - release 1.1
     - eco1 without the mends
     - eco1 with the mends
   * - setup at SS (worst path)
     - +8.0 ps
     - +3.1 ps
     - +3.6 ps (``u_link.request_word[0]`` to ``u_sequencer.update_count[31]``)
   * - hold at FF
     - +8.1 ps
     - +10.0 ps
     - +9.9 ps
   * - port skew at SS (limit 47.05 ps), clock-pin slew at TT (limit 60 ps)
     - 40.1 ps, 54.8 ps
     - 44.1 ps, 54.8 ps
     - 44.1 ps, 54.7 ps
   * - cells added, removed, resized, moved; nets rerouted (``frozen``)
     -
     - 4,773, 850, 184, 0; 8,269
     - 4,948, 899, 188, 0; 8,620
   * - IR drop, VDD and VSS (top)
     - 1.827%, 1.850%
     -
     - 1.834%, 1.854%
   * - power at TT
     - 192.74 mW
     - 193.80 mW
     - 193.82 mW
   * - timed endpoints
     - 20,615
     - 23,360
     - 23,384

The mode ``shift`` times the partitions' ``scan_en`` with their timed views: setup 5.900 ns at SS.

The slew miss
~~~~~~~~~~~~~

All 14 pins lie on one net, ``net12047``: a BUFx5 of the scan enable's tree (``place12047``, a release cell at
384.4, 46.7 um) driving 46 loads over about 32 by 43 um of the estimator's corner, 38 flops' ``SE`` and 8 buffers. Two
of the buffers are the routed ECO's own: it split ``net12046`` and ``net12036``, two nets that the new flops had
put over the limit, by giving half their loads to copies of their drivers fed from the same net, ``net12047``, and
read no slew after that. Read in OpenSTA on the final extraction at SS, ``place12046/A`` gives 342.27 ps, equal to
sign-off's. A stronger driver in place would do: BUFx6f gives 323.1 ps, BUFx8 303.3 ps. But the free sites beside
``place12047`` take BUFx6f only if it moves one site west, and nothing stronger.

So the eco1 revisions' final stage now ends with a slew ECO on its extracted database (``flow/eco1_slew.tcl``,
``6ba84b0``): a net over the Liberty limit at SS, TT or FF gives the farther half of its loads, by distance from its
driver, to a new buffer of the driver's master placed at their centre and fed from the net itself; only the new
buffers are legalized, their two nets are routed again, the final products are written again, and the stage fails
unless every net is within the limit on the new extraction. It acts at the sign-off's limit, not the routed ECO's
``eco_max_slew`` (304 ps): at 304 ps it found 9 nets, tie cells and inverters with few loads among them, which the
routed ECO had left under 320 ps and sign-off passes. The base and reduced revisions' final stages are unchanged.

The reduced eco1 revision's route
---------------------------------

The reduced eco1 revision's routed ECO stopped 21 minutes in, in its detailed route::

    [ERROR DRT-1231] Pin u_estimator.u_divider.remainder\[14\]_reg/SE does not have access point

a scan enable pin on a net that the ECO did not touch, as in 'signoff help closing' (ASAP7 at 20,000 cells and
more). The eco1 revisions' routed ECO now runs ``flow/eco.tcl`` through ``flow/eco1_eco.tcl`` (``a028d01``), whose
``detailed_route``, when it stops so, destroys the wires of the nets on the named pins and routes again, three
times at most; a route that passes the first time is unchanged, and any other error still stops the stage.

After the mends of the flow
--------------------------

- The base eco1 revision's final stage with the slew ECO (``make -j32 deskew_eco1`` at ``6ba84b0``): ``flow/final.tcl``
  ran again (04:42:55 to 04:43:26), and ``flow/eco1_slew.tcl`` (04:43:26 to 05:50:10) found 1 net over the limit,
  ``net12047``, and gave 23 of its 46 loads to ``place12047_slew17947`` (BUFx5) at 404.811, 67.955 um, legalized with
  no placement violation. Its detailed route took 67 minutes with violations by pass 82, 26, 23, 4, 4, 0, 27 minutes
  in the first pass, and the stage ended with ``FLW-0140 1 buffers added, every net within the slew limit at SS, TT
  and FF``. The GDS was streamed again from 05:50:10 to 05:50:36, and the reports, clock reports and views followed.
- ``signoff run signoff/deskew_eco1.toml --only electrical,slack,frozen,clocks,routing,placement -j 4 --out
  build/signoff/deskew_eco1.slew`` on that database, from 05:50:54::

      PASS  placement    4 of 4 items passed, 39 s
      PASS  frozen       7 of 7 items passed, 138 s
      PASS  electrical   13 of 13 items passed, 285 s
      PASS  slack        36 of 36 items passed, 286 s
      PASS  routing      6 of 6 items passed, 440 s

  ``frozen`` notes 899 changes allowed in placement and 555 in the clock tree. From its reports: setup +3.6 ps at SS
  in mode ``func`` and 5.900 ns in mode ``shift``, hold +10.1 ps at FF, the worst slew 304.2 ps at ``wire13427/A``
  (15.8 ps under the limit). ``clocks`` was still running when this record was written. The whole sign-off has
  not run on this database.
- The reduced eco1 revision's routed ECO with the retry (``make -j32 build/deskew_reduced_eco1/5_3_eco.odb`` at
  ``a028d01``, from 04:44:34): as in the stopped run up to its detailed route (4 nets split and 6 drivers upsized
  for slew, 0 held cells given their masters back, 437 nets to route again), then in the detailed route. The retry
  keeps the router's output until the route ends, so whether ``DRT-1231`` came again was not known.

A probe of ``flow/eco1_slew.tcl`` on a copy of the final database, up to its legalization, gave the same split
(placement only, no route).

Not run
-------

- Neither eco1 revision has a whole sign-off run with its final flow. No own check of an eco1 revision ran on this build
  (scan shift, targets, summed IR, flat timing, four-state, latency), nor ``check-pins-eco1``,
  ``check-frozen-eco1`` or the hand-off folders. ``signoff/deskew_reduced_eco1.frozen.toml`` is still that of the
  pass without the mends.
- No sign-off of ``deskew`` or ``deskew_reduced`` ran on this build, so no whole sign-off of a release top has run
  with the partition's timed views; the base eco1 revision's run above is the only whole top sign-off with them.
- ``flow/eco1_slew.tcl`` repeats two blocks of other stages' scripts (``duplicates``): the final products' writes
  of ``flow/final.tcl`` and the route checks after ``detailed_route`` in ``flow/eco.tcl``. Moving them into a
  shared file would change those scripts, and with them the stage inputs of every level's final and routed ECO
  stages, release 1.1's included.
