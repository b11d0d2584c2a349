031: the eco1 revisions with the mends signed off
=================================================

The build of runs/029 and runs/030 (``/var/cache`` folder of its own), on a clone moved to ``b244f37``, then
``4521e2f`` and ``072f98f`` as the two flow mends below landed. Every stage and sign-off run took one of two slots of
7 threads through ``flow/slot.py`` (``build/slots/log``, 2026-12-28).

Flow mends
----------

- ``4521e2f``: the reduced eco1 revision's routed ECO with the retry of ``a028d01`` (06:51 to 08:13) stopped with
  ``DRT-1231`` on ``u_estimator.u_divider.remainder[14]_reg/SE`` again, destroyed the wires of ``net12060`` and
  routed again in the same session. That second route began with the first one's markers (334 at 10%) and ended
  with 334, which its iterations 4 to 64 never worked on (0 s each), and the stage failed with FLW-0091. Now each
  attempt runs ``flow/eco.tcl`` in a session of its own (``logs/5_3_eco_N.log``), and the next attempt destroys
  the wires of the nets on the pins that ``DRT-1231`` named before its detailed route. On the reduced eco1
  revision (08:31 to 10:02) attempt 1 stopped so and attempt 2 routed with violations by pass 783, 82, 54, 4, 4, 0.
- ``072f98f``: the slew ECO ended with ``return`` outside a procedure where no net is over the limit; the reduced
  eco1 revision's final stage found none and failed so, and make deleted its final database. It now ends with
  FLW-0149. The reduced eco1 revision's final stage then passed (0 nets over the limit).
- The base eco1 revision's routed ECO ran again under ``4521e2f`` (06:50 to 08:00 and 09:12 to 10:21, attempt 1
  passed): ``5_3_eco.odb`` byte for byte the same as before. Its final stage with the slew ECO ran again under
  ``072f98f`` (FLW-0140, 1 buffer): ``6_final.odb``, ``6_final.def`` and ``6_final.v`` byte for byte the same as
  those that the sign-off below read; the SPEF file and the GDS were written again.

Sign-off
--------

``signoff run signoff/REVISION.toml -j 7 --record``:

- ``deskew_eco1`` (08:07 to 09:01): ``SIGNOFF PASS deskew_eco1: 30 passed; not applicable: antenna, rebuilt,
  faults, record``. It read the final database above and the GDS streamed at 05:50 from it; the GDS was streamed
  again from the same database after the run.
- ``deskew_reduced_eco1`` (10:28 to 11:22), with ``signoff/deskew_reduced_eco1.frozen.toml`` written again by
  ``make build/deskew_reduced_eco1/frozen.toml``: ``SIGNOFF PASS deskew_reduced_eco1: 30 passed; not applicable:
  antenna, rebuilt, faults, record``.

.. list-table:: Figures (report.json of each run)
   :header-rows: 1

   * - figure
     - base eco1
     - reduced eco1
   * - setup at SS, hold at FF
     - +3.6 ps, +10.1 ps
     - +3.1 ps, +11.2 ps
   * - port skew at SS (limit 47.05 ps), clock-pin slew at TT (limit 60 ps)
     - 44.2 ps, 54.7 ps
     - 44.2 ps, 55.4 ps
   * - worst slew at SS (limit 320 ps)
     - 304.2 ps
     - 304.2 ps
   * - cells added, removed, resized; nets rerouted (``frozen``)
     - 4,949, 899, 188; 8,624
     - 4,964, 899, 147; 8,630
   * - placed cells, power at TT, IR drop (worst rail)
     - 40,381, 193.82 mW, 1.854%
     - 40,436, 193.82 mW, 1.854%
   * - mutants
     - 27 of 30 (one proved equivalent), control 19 of 20
     - passed (``mutants``)

Own checks
----------

Each through ``flow/slot.py chain make -j1 CHAIN= TARGET``, all PASS: ``check-scan-shift-deskew_eco1``,
``check-targets-deskew_eco1``, ``check-ir-sum-deskew_eco1``, ``check-flat-timing-deskew_eco1``,
``check-four-state-eco1``, ``check-latency-eco1``, ``handoff-deskew_eco1``, ``check-frozen-eco1``,
``check-pins-eco1``, ``check-scan-shift-deskew_reduced_eco1``, ``check-targets-deskew_reduced_eco1``,
``check-ir-sum-deskew_reduced_eco1``, ``check-flat-timing-deskew_reduced_eco1`` and
``handoff-deskew_reduced_eco1``. ``check-scan-shift-deskew_eco1`` ran before the base eco1 revision's final stage
ran again, on the same database content.

Release bars
------------

``signoff run signoff/REVISION.toml -j 7 --release --out build/signoff/REVISION.release``, both at once through
``flow/slot.py chain`` on the clone at ``64f4e03`` (15:23 to 16:28), on the same databases, the base eco1
revision's GDS being the one streamed at 11:47 after its ``--record`` run:

- ``SIGNOFF PASS deskew_eco1: 31 passed; not applicable: antenna, rebuilt, faults``
- ``SIGNOFF PASS deskew_reduced_eco1: 31 passed; not applicable: antenna, rebuilt, faults``

``lock`` found none of the 2 locked files changed, and ``record`` found every recorded figure within its bound of
``runs/signoff.csv``. Every figure of both report.json files equals that of the ``--record`` run but the RTL
simulation's time.

Figures of the own checks and views
-----------------------------------

Read from the results of the own checks above (``build/checks/*/result.txt``), the views' latency files and
``build/LEVEL/views/scan/checks.txt`` of the same build:

.. list-table::
   :header-rows: 1

   * - figure
     - base eco1
     - reduced eco1
   * - flat timing (``check-flat-timing``): setup at SS; hold at SS and FF; both modes
     - +3.6 ps; +29.2 ps, +6.9 ps
     - +3.1 ps; +29.2 ps, +6.9 ps
   * - SLVT share (``check-targets``)
     - 9.8% (3,975 of 40,381 cells)
     - 9.8% (3,969 of 40,436)
   * - summed IR drop, VDD and VSS (``check-ir-sum``; partition 0.648%, 0.646%)
     - 2.482%, 2.500% (top 1.834%, 1.854%)
     - 2.482%, 2.500% (top 1.834%, 1.854%)
   * - mean register latency at SS, TT, FF (views)
     - 432.9, 341.3, 288.0 ps
     - 432.8, 341.3, 288.0 ps
   * - ``scan_en`` at SS in the timed views, setup and hold, rise / fall
     - 515.7 / 551.0 ps, 307.9 / 316.0 ps
     - 518.6 / 554.2 ps, 304.9 / 312.7 ps
   * - ``min_clock_tree_path``, ``max_clock_tree_path`` at SS, rise
     - 384.0 ps, 518.9 ps
     - 383.9 ps, 518.8 ps
   * - scan shift (``check-scan-shift``)
     - 18,372 scan flops on 40 chains, each shifted and compared
     - 18,372 scan flops on 40 chains, each shifted and compared
   * - hand-off folder (``handoff-REVISION``)
     - 13 files
     - 13 files

The layout picture ``deskew_eco1_route.png`` was drawn again from the base eco1 revision's final DEF
(``flow/picture.py``, the command of make's picture rule, run by hand on this build).

Not run
-------

- No whole ``make signoff`` of a clean clone (release 1.2).
- No sign-off of ``deskew`` or ``deskew_reduced`` on this build.
