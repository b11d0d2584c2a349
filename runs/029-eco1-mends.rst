029: eco1 mends of release 1.1's RTL faults, views with scan_en timed, and the chain of the mended revisions
==============================================================================================================

Simulation at the top's ports and a reading of the flow found five faults of release 1.1. Four are in the top's
RTL. The fifth is in the flow that writes the Liberty views. The design is laid out, so the four RTL mends go into
the eco1 revisions, the ones that ship, as part of ``eco/eco1/rtl.patch``, and the layout ECO runs again on both
release databases. Release 1.1 keeps its frozen RTL and the faults (README, Release 1.1). The views are mended for
every level, since they are written after the final database and feed no stage of the chain.

This record covers the mends, their tests, the new views and the chain of the mended revisions on a build of
the stage inputs of ``c578ae2``. The chain had built the partition and the top as in release 1.1 and started the base eco1 revision's
detailed route when the record was written (below).

The faults and the mends
------------------------

.. list-table::
   :header-rows: 1

   * - fault in release 1.1
     - cause
     - mend in the eco1 RTL
   * - a processing that a firmware delay write meets still counts towards ``SETTLE``, clears ``replace`` and
       schedules an update from the old setting (written 38, read 40 after the next ``E_d + 1``)
     - ``sweep_sequencer.sv`` acts at ``processing_done`` whether or not a delay write came after the processed
       sweep's ``sweep_done``
     - a new flop, ``write_since_done``, set by a delay write and cleared at the top's ``done``. With it set, the
       processing leaves ``replace``, ``update_pending`` and ``run_count`` as they are. One flop serves, since a
       processing ends within 2,900 cycles and a sweep lasts at least 3,072
   * - the ``sweep_done`` of a sweep dropped by ``ENABLE`` 0 completes the sweep started when ``ENABLE`` rises,
       and the abandoned bank is processed
     - ``done = &done_register && running`` takes a ``sweep_done`` that reaches the boundary registers from
       ``E_s`` to ``E_s + 5``. A partition takes the new start at ``E_s + 1`` and restarts at ``E_s + 2``, and the
       old sweep's ``sweep_done`` reaches the top at ``E_s + 5`` at the latest
     - a 3-flop counter, ``start_window``, loaded at ``E_s - 1``, makes the boundary registers take 0 from ``E_s``
       to ``E_s + 5``. Gating the registers, not ``done``, changes 11 flops' cones in place of 172
   * - ``cfg_req_ready`` is 1 at edge ``X + 3`` of a reset
     - ``ready`` is cleared by the third reset stage, so it shows its old value at the edge at which that reset acts
     - ``ready`` is also cleared by the second stage (``u_reset.top_stage``, a new port of ``reset_pipeline``), so
       it is 0 from ``X + 3`` and rises after edge 3 of the reset's end as before
   * - ``ESTIMATOR_TAPS`` set in ``deskew`` does not reach the partitions
     - the four ``tributary`` instances take no parameter list
     - they take the top's value, and make's ``ESTIMATOR_TAPS`` reaches both levels' synthesis (``read_slang
       -G``) and the model's vectors

``flow/eco_compare.py``, run on the eco1 netlist before and after the mends, found 11 changed flops and 4 new ones,
which ``eco/eco1/changed_registers.txt`` now lists: 13 changed registers and 18 new ones of 552 flops in all. At
``ESTIMATOR_TAPS`` 2 the netlists of ``tributary`` and ``deskew`` are byte for byte those of the earlier synthesis
script (md5 ``a879ebe8…`` and ``092940fb…``). The eco1 netlist instantiates ``tributary`` by that name, and
``signoff``'s ``design`` group passed 14 of 14 on the patched RTL.

The model carries the first mend at revision ``eco1``. The others needed no change: it already ignored a dropped
sweep's ``sweep_done`` and took no request word at ``X + 3``. Every case of ``tests/cases`` gives the same vectors
at both revisions, byte for byte, as before.

Tests
-----

``eco/eco1/tb.patch`` gives the eco1 bench its own copy of the frozen bench (``build/eco1/tb/deskew_tb.sv``). It
checks ``cfg_req_ready`` from edge 3 of each reset, lets a case offer a word that must wait for ready, and runs
several cases in one run. Each new case's scenario refuses to write vectors unless the model's reads show the
specified outcome, so a model without the mend fails there, and the bench fails on RTL without it.

.. list-table::
   :header-rows: 1

   * - fault
     - case
     - on the eco1 RTL without the mend
     - with it
   * - delay write during a processing
     - ``delay_write_processing``: ``DELAY_XQ`` and ``DELAY_YI`` 30 cycles into a processing, ``DELAY_YQ`` at
       ``E_d + 8``, at ``SETTLE`` 1 and 2, on the QAM signal with ``EST_CONTROL`` 0x120F
     - ``READ 0x0004 taken at cycle 12213: response … is 0x0003000d, expected 0x00030009 under mask 0xffff00fd``
     - BENCH PASS
   * - dropped sweep
     - ``enable_restart``: ``E_s`` at ``E_d - 5`` to ``E_d`` of a dropped sweep, ``DWELL`` at 48 T
     - ``READ 0x0106 taken at cycle 9299: response … is 0x00000003, expected 0x00000005 under mask 0x00003e05``
     - BENCH PASS
   * - ready at reset entry
     - ``reset_entry_ready``: five resets of 4 to 8 edges, words at ``X`` to ``X + 2`` and one offered from
       ``X + 3``
     - ``cfg_req_ready is not 0 at cycle 403, inside the reset from cycle 400 to 403``
     - BENCH PASS
   * - taps
     - ``estimator_taps`` in ``make check-taps``, at ``ESTIMATOR_TAPS`` 4
     - ``READ 0x0004 taken at cycle 3147: response … is 0x00000001, expected 0x00010001 under mask 0xffff0005``,
       13 of 15 cases failing
     - 15 of 15 BENCH PASS

The four new cases share one bench run with ``tone_control``, since the sign-off bench takes twelve runs at most.
A failure early in that run hides the later cases' results.

On the mended RTL at ``c578ae2`` (the main build):

- ``make check-taps``: 15 of 15 cases BENCH PASS at four taps.
- ``make check-four-state-eco1``: ``FOUR-STATE PASS`` (890 cycles, 94 responses). ``make check-latency-eco1``:
  ``LATENCY PASS 12 cycles on every tributary, limit 13``.
- ``signoff run signoff/deskew_eco1.toml --only lock,design,bench``: lock, design and bench pass, every run
  ``BENCH PASS``, 25.6 s of simulation against the bench's 40 s.
- ``--only mutants,coverage -j 7``: mutants 27 of 30 caught (90%, one more proved equivalent), control 19 of 20
  (95%); coverage 99.86% of lines (1,426 of 1,428) and 99.50% of branches (594 of 597). The survivors are those of
  runs/027: 6 (``farrow_filter.sv:131``), 20 (an SRAM read enable), 22 (``spectral_estimator.sv:561``, taken as
  equivalent by reasoning in runs/027) and, in the control draw, 107 (``moment_accumulator.sv:86``).

Mutants drawn by ``signoff`` fell outside the mended logic. Of seven mutants of it made by hand, six were caught,
and the seventh, the order in which ``done`` and a delay write taken at ``E_d`` act on ``write_since_done``, changes
nothing that can be seen, since the sweep that completes at ``E_d`` is then stale anyway. No case brings
``RUN_COUNT`` to 15.

Views with scan_en timed
------------------------

``flow/views.tcl`` writes each view with ``scan_en`` held at 0 by the functional SDC, and ``write_timing_model``
writes no timing group on a pin that case analysis holds. So the views of release 1.1 have a bare ``scan_en`` pin,
and the top's sign-off in mode ``shift`` did not time the enable at the partitions' pins. Each level now also writes
``views/scan/LEVEL_{slow,typical,fast}.lib``, one corner a session, with the enable timed as placement times it
(``flow/scan_views.tcl``), a top's from the partition's. The hand-off delivers those, and the four top sign-off
configurations read the partition's. The functional views still feed the top's placement and clock tree, where the
enable is timed at the functional period and its checks at the partitions' pins have no function.

The partition's, from its final database in this build (``build/tributary/views/scan/checks.txt``)::

    check_handoff: build/tributary/views/scan/tributary_slow.lib: scan_en setup 313.1 / 350.8 ps, hold 133.5 / 148.1 ps to clk
    check_handoff: build/tributary/views/scan/tributary_typical.lib: scan_en setup 263.4 / 307.0 ps, hold 98.8 / 108.7 ps to clk
    check_handoff: build/tributary/views/scan/tributary_fast.lib: scan_en setup 252.6 / 292.2 ps, hold 78.1 / 83.8 ps to clk
    check_handoff: build/tributary/views/scan/tributary_slow.lib: 2 timing groups of scan_en taken out, 758 compared with build/tributary/views/tributary_slow.lib
    check_handoff: every other arc equal

The typical and fast views compare equal too. ``check_handoff.py enable`` was seen to fail on the functional views
(``3 of 3 views have no setup and hold on scan_en``), and ``functional`` on the functional views given as timed
ones and on a view of ``4_cts`` against one of ``6_final`` (2,546 differences). The top's, below.

Documents
---------

The interface, the specification and the integration notes now state the cases that they left open: read latency
in cycles, when ``cfg_req_ready`` is 1, unmapped window offsets, reset values, ``RUNNING``, ``RUN_COUNT`` and
``UPDATE_COUNT``, the edges at which sweep parameters, ``EST_CONTROL`` and ``sweep_done`` count, ``ENABLE`` written
0, ``SPECTRUM_SHIFT`` or ``AVG_SHIFT`` during a processing, and ``AUTO_K``. The read-latency bound of ``DELAY_*``,
``K_*`` and the windows is 11 cycles, one more than the worst seen at the ports (10), from a firmware write to the
partitions whose data word is taken at ``E_d - 2``, a read header at ``E_d - 1`` and the automatic writes at
``E_d + 1`` and ``E_d + 2``. A directed simulation of the release RTL outside the repository gave 11 there. No
bench case reaches it. The rules of the mends stand in the specification, with release 1.1's behaviour listed under
Functional ECO eco1, Release 1.1.

The chain
---------

A clone of the project's main branch in a folder beside it (``/work/rel13``) built the chain with ``make -j32`` at 7
threads, its ``build`` a fresh folder. It started at ``4008fbb`` and was moved on to ``0ca418f``, ``10bdb29`` and
``c578ae2`` as the mends landed. None of those commits changed a stage's input: the synthesis stamps now hold
``ESTIMATOR_TAPS=2``, both levels were synthesized again and gave the same netlists, and no later stamp changed. The
machine was slower than that of runs/028: the partition's global route took 13.5 minutes (9.2 in runs/028), its
detailed route 46.5 (29.7) and its routed ECO 29.6 (20.8).

From ``build/slots/log``:

.. list-table::
   :header-rows: 1

   * - run
     - start
     - end
     - result
   * - partition, synthesis to final database
     - 18:35:18
     - 20:20:09
     - ``3_place.odb`` ``158ad3b9…`` and ``6_final.def`` ``344717aa…``, both equal to release 1.1's
   * - partition, reports, GDS and views
     - 20:24:25
     - 20:37:33
     - functional views as in release 1.1
   * - ``signoff run signoff/tributary.toml -j 7``
     - 20:38:15
     - 21:02:11
     - ``SIGNOFF PASS tributary: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``; setup
       +5.228 ps at SS, hold +5.1 ps, 41.34 mW, as in ``runs/signoff.csv``
   * - partition, views with ``scan_en`` timed and their checks
     - 21:02:12
     - 21:04:58
     - ``checks.txt`` above
   * - top, synthesis to global route
     - 20:34:31
     - 21:14:25
     - ``3_place.odb`` ``8687072a…``, equal to release 1.1's
   * - eco1 patch description (``flow/eco_compare.py``)
     - 21:18:07
     - 21:18:52
     - 224 changed sinks in the 14 listed registers and macros, 554 new flops, 8,435 sinks proved equal by ABC
   * - top, detailed route and extraction
     - 21:14:26
     - 22:29:50
     - 75 minutes of detailed route (44.0 in runs/028), no router violation
   * - top, routed ECO and final database
     - 22:29:50
     - 23:40:55
     - as in runs/028: 37 drivers upsized for slew, 495 hold buffers, 1,086 nets routed again; ``6_final.def``
       ``7ccc76fb…``, equal to release 1.1's
   * - top, reports, GDS and functional views
     - 23:41:11
     - 23:46:03
     - the reduced revision's cut started after them and was stopped, to leave a slot for the top's timing
   * - base eco1 revision, the ECO's logic stage and incremental global route
     - 23:42:22
     - 23:44:43
     - 4,610 cells added (554 flops, 223 SLVT cells), 899 removed (1 register, 898 dead gates), 222 register and 2
       macro sinks rewired, the new flops on 8 top chains; its detailed route was running when the record was
       written

The base eco1 revision's detailed route took the check slot at 23:44:43, while the top's views held the chain's,
so ``signoff run`` through ``flow/slot.py check`` found no slot it may take before the chain's end, as the README's
open item on the idle chain slot says. The top's ``--only slack,constrained`` run was then started directly, in
the cores that the stopped cut had freed.

``signoff run signoff/deskew.toml --only slack,constrained -j 7`` on the top's final database, with the
partition's timed views, from 23:56 to 00:02:32::

    PASS  slack        36 of 36 items passed, 107 s
    PASS  constrained  19 of 19 items passed, 387 s
    figures: period_ns=0.941 setup_slack_ns=0.008044 hold_slack_ns=0.008099 timed_endpoints=20619

Setup and hold equal release 1.1's (``runs/signoff.csv``), and the timed endpoints are 4 more than its 20,615: the
four partitions' ``scan_en`` pins. In mode ``shift`` the worst setup is now ``scan_en to u_xi/scan_en``, with
5.905 ns of slack at SS, 6.098 ns at TT and 6.201 ns at FF. The worst hold in mode ``shift`` stays on other paths
(+23.0 ps at SS, +8.1 ps at FF).

The top's timed views were then written (00:02:44 to 00:04:23) and checked, from ``build/deskew/views/scan/checks.txt``::

    check_handoff: build/deskew/views/scan/deskew_slow.lib: scan_en setup 518.4 / 553.8 ps, hold 305.9 / 314.0 ps to clk
    check_handoff: build/deskew/views/scan/deskew_typical.lib: scan_en setup 413.4 / 472.5 ps, hold 236.2 / 247.1 ps to clk
    check_handoff: build/deskew/views/scan/deskew_fast.lib: scan_en setup 375.3 / 434.8 ps, hold 213.1 / 217.9 ps to clk
    check_handoff: build/deskew/views/scan/deskew_slow.lib: 2 timing groups of scan_en taken out, 1381 compared with build/deskew/views/deskew_slow.lib
    check_handoff: every other arc equal

The eco1 patch description matches ``eco/eco1/changed_registers.txt``: the changed sinks lie in the registers that
it lists (``u_link.ready`` 1, ``u_sequencer.done_register`` 4, ``replace`` 1, ``run_count`` 4,
``update_pending`` 1, and those of the tone's residual), and no sink agreed on every pattern yet was proved
different.

Not run
-------

- The reduced revision (its cut was stopped as it started, to free a slot), the rest of the base eco1 revision's
  chain and the whole reduced eco1 revision, their ECO figures, sign-off, own checks, pin comparisons and frozen
  lists (``make eco1-frozen``) are still to run. A make on this build resumes from the last saved stage.
- The top's whole sign-off with the partition's timed views has not run, only its ``slack`` and ``constrained``
  checks. No hand-off folder with the timed views has been built.
- The whole sign-off of ``deskew`` and ``deskew_reduced`` was not run on this build.
- The read-latency bound of 11 cycles has no bench case. No case brings ``RUN_COUNT`` to 15. ``make check-taps``
  builds Verilator without ``--x-initial unique``.
- ``signoff``'s ``levels`` check, which matches a hardened block to its own run, has not run on a top whose RTL
  passes ``ESTIMATOR_TAPS`` to the partitions.
