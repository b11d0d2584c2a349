Runs
====

Each figure comes from the run's own record, and "not recorded" marks one that the record does not give.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - placed cells
     - cell area (um2)
     - core area (um2)
   * - `001 <001-size.rst>`_
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - not placed (synthesized at ``T = 2``: tributary 46,426, top's own logic 27,755)
     - not recorded
     - no floorplan
   * - `002 <002-estimator-loop.rst>`_
     - model
     - closed loop
     - 
     - 
     - 
     - 
     - 
     - no netlist
     - no netlist
     - no floorplan
   * - `003 <003-tributary-place.rst>`_
     - tributary
     - detailed placement
     - +0.6
     - 0
     - not timed
     - not routed
     - not run
     - 47,848
     - 6,100.6
     - 13,844.7
   * - `004 <004-deskew-place.rst>`_
     - deskew
     - detailed placement
     - +1.4
     - 0
     - not timed
     - not routed
     - not run
     - 37,691
     - not recorded
     - not recorded (core 439.8 x 198.7 um)
   * - `005 <005-mutants.rst>`_
     - deskew
     - mutants, coverage
     - 
     - 
     - 
     - 
     - 
     - no netlist
     - no netlist
     - no floorplan
   * - `006 <006-north-strip.rst>`_
     - deskew
     - global placement (detailed placement failed)
     - -1289.2
     - 
     - 
     - 
     - 
     - not recorded
     - not recorded
     - not recorded
   * - `007 <007-tributary-first-route.rst>`_
     - tributary
     - global route (detailed route stopped)
     - -3.7
     - -14.1
     - +10.0
     - 0
     - 1451 after the first iteration (first pass)
     - not recorded
     - not recorded
     - 12,811.3
   * - `008 <008-tributary-signoff.rst>`_
     - tributary
     - GDS, whole sign-off (fails ir only)
     - +8.2
     - 0
     - +2.6 (sign-off)
     - 0
     - 0 router, DRC pass
     - 48,154
     - not recorded
     - not recorded
   * - `009 <009-deskew-first-pass.rst>`_
     - deskew
     - global route (repair stopped)
     - -54.9 (tree)
     - -762.3 (tree)
     - -15.9 (tree)
     - 0
     - not routed
     - 36,860 at placement, 42,043 after the tree
     - not recorded
     - not recorded
   * - `010 <010-top-clock-regions.rst>`_
     - tributary
     - sign-off (2.7 um straps)
     - +5.3
     - 0
     - +4.8
     - 0
     - 0 router, DRC pass
     - not recorded
     - not recorded
     - not recorded
   * - `010 <010-top-clock-regions.rst>`_
     - deskew
     - sign-off
     - -0.6
     - -0.6
     - -4.1
     - 0
     - 0 router, DRC pass
     - not recorded
     - not recorded
     - not recorded
   * - `011 <011-make-signoff.rst>`_
     - tributary
     - make signoff, clean checkout
     - +5.3
     - 0
     - +4.8
     - 0
     - 0 router, DRC pass
     - not recorded
     - 6,281.7
     - not recorded
   * - `011 <011-make-signoff.rst>`_
     - deskew
     - make signoff, clean checkout
     - -10.0
     - -10.0
     - -10.9
     - 0
     - 0 router, DRC pass
     - not recorded
     - 4,534.7
     - not recorded
   * - `012 <012-routed-buffer-eco.rst>`_
     - tributary
     - sign-off after the buffer ECO, SIGNOFF PASS
     - +5.2
     - 0
     - +5.1
     - 0
     - 0 router, DRC pass
     - 48,206
     - 6,282
     - not recorded
   * - `013 <013-pin-comparison.rst>`_
     - deskew reduced
     - detailed route of the reduced outline, pin comparison
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router, DRC not run
     - not recorded
     - not recorded
     - not recorded (die 73,173.3)
   * - `014 <014-top-closure.rst>`_
     - deskew
     - sign-off of the rebuilt top, SIGNOFF FAIL on hold and slew
     - +10.2
     - 0
     - -3.2 (FF)
     - 0
     - 0 router, DRC pass
     - 35,838
     - 4,537
     - 79,980
   * - `015 <015-top-eco-margins.rst>`_
     - deskew
     - sign-off after the ECO with hold margin and upsizing, SIGNOFF PASS
     - +10.2
     - 0
     - +2.1 (FF)
     - 0
     - 0 router, DRC pass
     - 35,845
     - 4,538
     - 79,980
   * - `016 <016-make-signoff.rst>`_
     - both
     - make signoff of a clean clone at 9c13a30, SIGNOFF PASS at both levels, every own check passes
     - +10.5
     - 0
     - +8.1 (FF)
     - 0
     - 0 router, DRC pass
     - top 36,333, partition not recorded
     - top 4,574, partition not recorded
     - not recorded
   * - `017 <017-reduced-revision.rst>`_
     - deskew_reduced
     - reduced revision on the base of 015, all checks but the die-area goal pass
     - +10.8
     - 0
     - +7.3 (FF)
     - 0
     - 0 router, DRC pass (second ECO)
     - 36,350
     - 4,575
     - 72,254
   * - `018 <018-release.rst>`_
     - both, reduced
     - release run, make signoff of a clean clone beside the project at 943644f: SIGNOFF PASS at both levels (also
       under ``--release``), reduced revision SIGNOFF OPEN on its die-area goal only, every own check passes
     - +10.5 (reduced +10.9)
     - 0
     - +8.1 (FF; reduced +6.9)
     - 0
     - 0 router, DRC pass
     - top 36,333, reduced 36,370, partition not recorded
     - top 4,574, reduced 4,576, partition not recorded
     - not recorded
   * - `019 <019-eco-swap-order.rst>`_
     - top, reduced
     - routed ECO with the trunk balanced before the Vt swaps, then make signoff on the runs/018 build: 32 swaps in
       place of 2,313, SIGNOFF PASS at both levels, reduced revision SIGNOFF OPEN on its die-area goal only, every
       own check passes
     - +8.0 (reduced +10.9)
     - 0
     - +8.1 (FF; reduced +8.2)
     - 0
     - 0 router, DRC pass
     - top 36,331, reduced 36,371
     - top 4,573, reduced not recorded
     - not recorded
   * - `020 <020-reduced-goal.rst>`_
     - deskew_reduced
     - sign-off of the runs/019 build with the die-area goal restated at 73,173.4 um2: SIGNOFF PASS, 31 checks
     - +10.9
     - 0
     - +8.2 (FF)
     - 0
     - 0 router, DRC pass
     - not recorded
     - 4,576.5
     - 72,254
   * - `021 <021-estimator-qam.rst>`_
     - model
     - closed loop on a dual-polarization 16-QAM signal: 0 of 20 runs settle as specified at the reset and firmware
       settings; the tone's phase summed over the bins (model only) settles 39 of 40; bench agrees with the model
     - 
     - 
     - 
     - 
     - 
     - no netlist
     - no netlist
     - no floorplan
   * - `022 <022-release-1.1.rst>`_
     - both, reduced
     - release 1.1, make signoff of a clean clone beside the project at bcc6710, its verdicts from a second make
       on the same build: SIGNOFF PASS at both levels and on the reduced revision, each also under ``--release``,
       every own check and the pin comparison pass
     - +8.0 (partition +5.2, reduced +10.9)
     - 0
     - +8.1 (FF; partition +5.1, reduced +8.2)
     - 0
     - 0 router, DRC pass
     - partition 48,206, top 36,331, reduced 36,371
     - partition 6,282.0, top 4,573.5, reduced 4,576.5
     - partition 12,811.3, top 79,979.6, reduced 72,254.3
   * - `023 <023-reduced-after-top.rst>`_
     - top, reduced
     - make signoff at a01110e from the top's final stage on the release build: the reduced revision's cut after the
       top's views, checks first come, first served; the top's checks ran beside the reduced revision's chain, 2 h
       07 min from the top's final stage to the last verdict, every verdict and figure as in the release
     - +8.0 (reduced +10.9)
     - 0
     - +8.1 (FF; reduced +8.2)
     - 0
     - 0 router, DRC pass
     - top 36,331, reduced 36,371
     - top 4,573.5, reduced 4,576.5
     - top 79,979.6, reduced 72,254.3
   * - `024 <024-tone-phase-model.rst>`_
     - model
     - the residual from the tone's phase (``EST_CONTROL.TONE_PHASE``) in the reference model on the QAM signal: 39
       of 40 runs settle, 20 of 20 with a carrier offset and 20 of 20 with a polarization rotation; a start 1.3
       samples out settles one symbol off
     -
     -
     -
     -
     -
     - no netlist
     - no netlist
     - no floorplan
   * - `025 <025-eco1-rtl.rst>`_
     - top, RTL
     - the eco1 RTL patch: 8 registers changed and 464 flops new; three new cases bit for bit with the model;
       bench, mutants (28 of 30) and coverage on the patched RTL
     -
     -
     -
     -
     -
     - synthesized 30,932 in the top
     - synthesized 5,162.3 in the top
     - no floorplan
   * - `026 <026-eco1-layout.rst>`_
     - top, reduced
     - the eco1 ECO's first pass on both release tops, not finished: no overflow, no router violation after the
       detailed route; the routed ECO at -13.0 and -12.0 ps after its Vt swaps, on the ring's adder and on old
       paths whose leaves took new flops; no sign-off
     - -63.7 (reduced -45.0), the routed ECO's own timing before its repair
     - not recorded
     - not recorded
     - 0
     - 0 router in the detailed route; the ECO's reroute not finished
     - not recorded
     - not recorded
     - top 79,979.6, reduced 72,254.3
   * - `027 <027-eco1-second-pass.rst>`_
     - top, reduced
     - the eco1 ECO's second pass with the ring split (review E2), to views; sign-off of both revisions: 29 of 31
       checks pass, ``levels`` and ``record`` fail on that build (the partition's GDS streamed again, no record
       row), ``levels`` passes alone with release 1.1's GDS
     - +3.1 (reduced +3.6), sign-off at SS
     - 0
     - +10.0 ps at FF (reduced +9.7)
     - 0
     - 0 router; sign-off ``drc`` passes
     - 40,254 (reduced 40,286)
     - 5,106.4 (reduced 5,108.8)
     - top 79,979.6, reduced 72,254.3
   * - `028 <028-release-1.2-first-run.rst>`_
     - all five
     - release 1.2's first run at ``00c63b8``: the chain of all five configurations to views, databases equal to
       release 1.1's and ``runs/027``'s; ``tributary`` SIGNOFF PASS, ``deskew_eco1`` SIGNOFF PASS under
       ``--release``; the other verdicts lost with the build
     - +3.13 (base eco1), sign-off at SS
     - 0
     - +10.0 ps at FF (base eco1)
     - 0
     - 0 router; sign-off ``drc`` passes (base eco1)
     - 40,254 (base eco1)
     - 5,106.35 (base eco1)
     - top 79,979.6
   * - `029 <029-eco1-mends.rst>`_
     - partition, top
     - the eco1 mends of release 1.1's four RTL faults and their cases, each failing without its mend; views with
       ``scan_en`` timed; the chain at the stage inputs of ``c578ae2``: the partition as in release 1.1 with
       SIGNOFF PASS, the top's final DEF as in release 1.1, the base eco1 revision's ECO in detailed route
     - +5.228 (partition), sign-off at SS
     - 0
     - +5.1 ps (partition)
     - 0
     - 0 router (partition and top)
     - 48,206 (partition)
     - 6,282.0 (partition)
     - partition 12,811.3
   * - `030 <030-eco1-layout-mends.rst>`_
     - reduced, base eco1, reduced eco1
     - the reduced revision's final DEF as in release 1.1; the base eco1 revision with the mends to sign-off, which
       failed ``electrical`` alone on one net over its slew limit; a slew ECO at the end of the eco1 final stage;
       the reduced eco1 revision's routed ECO stopped by ``DRT-1231``, and a retry in its detailed route
     - +3.6 (base eco1), sign-off at SS
     - 0
     - +9.9 ps at FF (base eco1)
     - 0
     - 0 router; sign-off ``drc`` passes (base eco1)
     - 40,380 (base eco1)
     - 5,117.4 (base eco1)
     - top 79,979.6

   * - `031 <031-eco1-signoff.rst>`_
     - base eco1, reduced eco1
     - each attempt at the eco1 routed ECO's detailed route in a session of its own; the slew ECO's exit with no
       net over the limit; SIGNOFF PASS of both eco1 revisions with the mends, under ``--record`` and under
       ``--release``, every own check and pin comparison
     - +3.6 (base eco1), +3.1 (reduced eco1), sign-off at SS
     - 0
     - +10.1 ps, +11.2 ps at FF
     - 0
     - 0 router; sign-off ``drc`` passes
     - 40,381 and 40,436
     - 5,117.5 (base eco1)
     - top 79,979.6
   * - `032 <032-power-average-fault.rst>`_
     - deskew, deskew_eco1
     - bench and planted fault: the estimator case reads every tributary's power average, and ``faults`` sees the
       fault of ``tests/faults/power_average_read.patch`` caught
     - 
     - 
     - 
     - 
     - 
     - no netlist
     - no netlist
     - no floorplan
   * - `033 <033-make-signoff-b6e3583.rst>`_
     - all five configurations
     - ``make -j32 signoff`` of ``b6e3583`` on a new machine: the chain to its end and all 32 verdicts passing,
       SIGNOFF PASS of all five configurations; make exited with 2 at the summary's ``grep``, which took the eco1
       revisions' names for failures
     - +5.228 (partition), +8.044 (top), +3.605 (base eco1), sign-off at SS
     - 0
     - +5.1, +8.099, +10.052 ps
     - 0
     - 0 router
     - not recorded
     - 6,282.0 (partition), 4,573.5 (top), 5,117.5 (base eco1)
     - partition 12,811.3, top 79,979.6

Layout pictures
---------------

The pictures are drawn from the build by ``make build/pictures/LEVEL_place.png`` (``flow/place_picture.py``) and
``make build/pictures/LEVEL_route.png`` (``flow/picture.py``), and copied here.

.. list-table::
   :header-rows: 1

   * - picture
     - what it shows
     - build
   * - `tributary_place.png <tributary_place.png>`_
     - the partition after detailed placement: logic cells as density in green (taps left out), the two bin SRAMs
       in orange
     - release 1.1 (``runs/022``), identical to the placement of ``runs/018``
   * - `deskew_place.png <deskew_place.png>`_
     - the top after detailed placement: its own logic cells as density in green, its two SRAMs in orange, the four
       partitions in blue, and no cell in the north strip
     - release 1.1 (``runs/022``), identical to the placement of ``runs/018``
   * - `tributary_route.png <tributary_route.png>`_
     - the routed partition
     - ``runs/018``, the same partition as in ``runs/012``; drawn again from release 1.1, byte for byte the same
   * - `deskew_route.png <deskew_route.png>`_
     - the routed top with the partitions as abstracts
     - ``runs/018``; drawn again from release 1.1, byte for byte the same
   * - `deskew_reduced_route.png <deskew_reduced_route.png>`_
     - the routed reduced revision
     - ``runs/018``; drawn again from release 1.1, byte for byte the same
   * - `deskew_eco1_route.png <deskew_eco1_route.png>`_
     - the base eco1 revision with the mends, which ships; its new cells lie in the east column, under the fill's
       colour at this scale
     - ``runs/031``, drawn by ``flow/picture.py`` from its final DEF
