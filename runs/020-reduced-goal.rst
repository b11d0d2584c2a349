020: the reduced revision's sign-off with its die-area goal restated
=====================================================================

The reduced revision's die-area goal had read at most 73,173 um2, which rounds 90% of the base's 81,303.68 um2
down, while the specified outline of 422.928 x 173.016 um is exactly that 90% (73,173.31 um2). The goal is now at
most 73,173.4 um2 (``signoff/deskew_reduced.toml`` at ``bcc6710``). The specified outline meets it, and an outline
one row taller on the same width misses it. The row in ``signoff/pending`` was removed.

The run
-------

``signoff run signoff/deskew_reduced.toml -j 6`` ran from a clone at ``bcc6710`` on the build of ``runs/019``
(the routed ECO with the trunk balanced before the Vt swaps), into a folder of its own, from 21:05 to 21:57, beside
the first stages of the release run. Nothing was built again. The goal and the verdict::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 227 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS deskew_reduced: 31 passed; not applicable: antenna, rebuilt, faults

``goals`` prints the bound rounded to the unit (``73173 (at most 73173)``), and judges it unrounded. ``frozen``
found 0 changes to the base's ports, logic, pin order, placement and clock tree (40 cells added, 25 resized, none
moved, 517 nets routed again).

.. list-table::
   :header-rows: 1

   * - item
     - ``runs/019``
     - this run
   * - verdict
     - SIGNOFF OPEN, 30 passed, open: ``goals``
     - SIGNOFF PASS, 31 passed
   * - die area against the goal
     - 73,173.31 um2 against at most 73,173
     - 73,173.31 um2 against at most 73,173.4
   * - setup at SS, hold at FF
     - +10.9 ps, +8.2 ps
     - +10.9 ps, +8.2 ps
   * - cell area, core area, power at TT
     - 4,577 um2, 72,254 um2, 192.76 mW
     - 4,576.5 um2, 72,254 um2, 192.76 mW

Not run
-------

- ``--release`` was not given, and the build is not a release build: the release run of ``bcc6710`` is recorded
  apart.
- ``--record`` was not given. ``record`` passed against the rows of ``runs/017``.
