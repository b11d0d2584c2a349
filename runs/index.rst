Runs
====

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
     - area (um2)
   * - `001 <001-size.rst>`_
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - tributary 6,813 (T = 2, first RTL)
   * - `002 <002-estimator-loop.rst>`_
     - model
     - closed loop
     - 
     - 
     - 
     - 
     - 
     - 
   * - `003 <003-tributary-place.rst>`_
     - tributary
     - detailed placement
     - +0.6
     - 0
     - not timed
     - not routed
     - not run
     - 6,101 cells, 13,845 core
   * - `004 <004-deskew-place.rst>`_
     - deskew
     - detailed placement
     - +1.4
     - 0
     - not timed
     - not routed
     - not run
     - 4,312 cells, 87,392 core
   * - `005 <005-mutants.rst>`_
     - deskew
     - mutants, coverage
     - 
     - 
     - 
     - 
     - 
     - 
   * - `006 <006-north-strip.rst>`_
     - deskew
     - global placement (detailed placement failed)
     - -1289.2
     - 
     - 
     - 
     - 
     - 
   * - `007 <007-tributary-first-route.rst>`_
     - tributary
     - global route (detailed route stopped)
     - -3.7
     - -14.1
     - +10.0
     - 0
     - 1451 after the first iteration (first pass)
     - 6,328 cells, 12,811 core
   * - `008 <008-tributary-signoff.rst>`_
     - tributary
     - GDS, whole sign-off (fails ir only)
     - +8.2
     - 0
     - +2.6 (sign-off)
     - 0
     - 0 router, DRC pass
     - 6,280 cells, 12,811 core
   * - `009 <009-deskew-first-pass.rst>`_
     - deskew
     - global route (repair stopped)
     - -54.9 (tree)
     - -762.3 (tree)
     - -15.9 (tree)
     - 0
     - not routed
     - 4,732 cells, 79,980 core
   * - `010 <010-top-clock-regions.rst>`_
     - tributary
     - sign-off (2.7 um straps)
     - +5.3
     - 0
     - +4.8
     - 0
     - 0 router, DRC pass
     - 6,282 cells, 12,811 core
   * - `010 <010-top-clock-regions.rst>`_
     - deskew
     - sign-off
     - -0.6
     - -0.6
     - -4.1
     - 0
     - 0 router, DRC pass
     - 4,528 cells, 79,980 core
   * - `011 <011-make-signoff.rst>`_
     - tributary
     - make signoff, clean checkout
     - +5.3
     - 0
     - +4.8
     - 0
     - 0 router, DRC pass
     - 6,282 cells, 12,811 core
   * - `011 <011-make-signoff.rst>`_
     - deskew
     - make signoff, clean checkout
     - -10.0
     - -10.0
     - -10.9
     - 0
     - 0 router, DRC pass
     - 4,535 cells, 79,980 core
   * - `012 <012-routed-buffer-eco.rst>`_
     - tributary
     - sign-off after the buffer ECO, SIGNOFF PASS
     - +5.2
     - 0
     - +5.1
     - 0
     - 0 router, DRC pass
     - 6,282 cells, 12,811 core
   * - `013 <013-pin-comparison.rst>`_
     - deskew reduced
     - detailed route of the reduced outline, pin comparison
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router, DRC not run
     - 73,173.3 die
   * - `014 <014-top-closure.rst>`_
     - deskew
     - sign-off of the rebuilt top, SIGNOFF FAIL on hold and slew
     - +10.2
     - 0
     - -3.2 (FF)
     - 0
     - 0 router, DRC pass
     - 4,537 cells, 79,980 core
   * - `015 <015-top-eco-margins.rst>`_
     - deskew
     - sign-off after the ECO with hold margin and upsizing, SIGNOFF PASS
     - +10.2
     - 0
     - +2.1 (FF)
     - 0
     - 0 router, DRC pass
     - 4,538 cells, 79,980 core
   * - `016 <016-make-signoff.rst>`_
     - both
     - make signoff of a clean clone at 9c13a30, SIGNOFF PASS at both levels, every own check passes
     - +10.5
     - 0
     - +8.1 (FF)
     - 0
     - 0 router, DRC pass
     - 4,574 cells, 79,980 core
   * - `017 <017-reduced-revision.rst>`_
     - deskew_reduced
     - reduced revision on the base of 015, all checks but the die-area goal pass
     - +10.8
     - 0
     - +7.3 (FF)
     - 0
     - 0 router, DRC pass (second ECO)
     - 4,575 cells, 72,254 core
   * - `018 <018-release.rst>`_
     - both, reduced
     - release run, make signoff of a clean clone beside the project at 943644f: SIGNOFF PASS at both levels (also
       under ``--release``), reduced revision SIGNOFF OPEN on its die-area goal only, every own check passes
     - +10.5 (reduced +10.9)
     - 0
     - +8.1 (FF; reduced +6.9)
     - 0
     - 0 router, DRC pass
     - 4,574 cells, 79,980 core; reduced 4,576 cells, 72,254 core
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
     - 4,573 cells, 79,980 core; reduced 4,577 cells, 72,254 core
   * - `021 <021-estimator-qam.rst>`_
     - model
     - closed loop on a dual-polarization 16-QAM signal: 0 of 20 runs settle as specified at the reset and firmware
       settings; the tone's phase summed over the bins (model only) settles 39 of 40; bench agrees with the model
     - 
     - 
     - 
     - 
     - 
     - 
