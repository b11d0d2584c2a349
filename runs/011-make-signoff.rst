011: make signoff from a clean checkout
========================================

``make signoff THREADS=8`` ran in a fresh clone with an empty ``build/``. It built the partition and the top from
RTL to GDS and views, ran ``signoff run`` at both levels and then the own checks. The clone was taken at
``e79a259``. While the partition was being routed it was moved to ``a99bc13``, whose only change is the synthesis
options below. The partition's synthesis gives a byte-identical netlist with either commit, so every partition
result is that of ``a99bc13`` too. The top was synthesised and built wholly at ``a99bc13``. The run took 4 h 13 min
of wall time beside other work.

Synthesis change
----------------

The top's ``rtl`` comparison failed in ``runs/010`` on 530 of 3,494 registers and 90 partition inputs, while
``equiv`` passed. Yosys's ``synth`` had moved registers that the RTL comparison cannot pair:

- Its memory pass merged the address register in front of a constant case table (a ROM after ``read_slang``) into
  the ROM's read port, so a register on the table's output took its place. This happened to
  ``u_link.request_word[4:0]`` (the register map lookup), to both CORDICs' ``iteration`` (the angle table) and to the
  estimator's ``slot``.
- Its FSM pass recoded ``u_link.busy_kind``, ``u_link.pending_fault`` and the divider's ``state`` to one-hot. The
  first two have no reset, so no start state pairs the two codes.

From these registers the difference spread through the link's handshakes to the register file, the
configuration master and the partitions' write ports. ``synth -nofsm -nordff`` keeps the RTL's registers. On
unplaced synthesis netlists, only both options together passed ``rtl`` (``-nordff`` alone 432 registers
differing, ``-nofsm`` alone 188). The partition's netlist is unchanged. The top's has 28,289 cells against
28,083.

Verdicts
--------

``build/verdicts/summary.txt``::

    tributary: SIGNOFF OPEN tributary (not signed off): 26 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    deskew: SIGNOFF FAIL deskew (not signed off): 23 passed; failed: rtl, slack, clocks, record; open: electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults
    check-scan-shift-tributary: PASS
    check-scan-shift-deskew: PASS
    check-four-state: PASS
    check-latency: PASS
    check-targets-tributary: PASS
    check-targets-deskew: PASS
    check-ir-sum: PASS
    check-flat-timing: FAIL

``lock`` is not applicable because the clone stood where no specification lock could be read. The top's
``rtl`` now proves every register and partition input; it failed only because its two pending rows had nothing
left to cover. Those rows are removed.

The partition is that of ``runs/010`` and misses only the scan-enable slew at FF (``runs/012`` mends it). The top
was placed anew from the new netlist and its misses moved:

.. list-table::
   :header-rows: 1

   * - check
     - ``runs/010`` (de4c0e4)
     - this run (a99bc13)
   * - rtl
     - 530 registers, 90 inputs differ
     - pass
   * - setup at SS
     - -0.6 ps, 1 endpoint
     - -10.0 ps, ``u_divider.state[0]`` to ``low_borrow``, 1 endpoint
   * - hold
     - -4.1 ps at FF, 1 endpoint
     - -10.9 ps at SS, -6.7 ps at TT, -5.4 ps at FF (9 endpoints), all from ``scan_in[38]`` to
       ``u_link.busy_sram[3]_reg/SI``
   * - data slew
     - 28 pins at SS, worst 0.455 ns
     - 116 pins at SS, worst 0.497 ns at ``u_estimator.auto_capture[19]_reg/SI``
   * - clock slew at TT
     - 70.4 ps, 7 pins
     - 64.7 ps, 1 pin
   * - port skew at SS
     - pass (42 ps)
     - 51.2 ps against 47.05 ps, the west column's input registers early
   * - record
     - pass
     - wire length 413,290 um against the 390,520 um recorded
   * - DRC, LVS, equiv, gatesim, IR, power, routing, mutants, coverage
     - pass
     - pass

The ``scan_in[38]`` path crosses the die from the south edge to the link at the north end of the east column
through one input buffer, whose wire reaches the flop with a 112 ps slew. The flow repairs hold with
``scan_en`` free, but the input's arrival there follows the registers' mean latency, and the flat check reads
the same path 13.6 ps short at FF.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tributary
     - deskew
   * - synthesis cells
     - 46,564
     - 28,289
   * - cell area (um2)
     - 6,281.7
     - 4,534.7
   * - wire length (um)
     - 171,720
     - 413,290
   * - power (mW)
     - 41.3
     - 193.5
   * - setup, hold (ps)
     - +5.3, +4.8
     - -10.0, -10.9
   * - IR drop VDD, VSS
     - 0.648%, 0.646%
     - 1.826%, 1.849%; summed 2.474%, 2.495%
   * - SLVT share
     - 18.0%
     - 11.7%
   * - utilization
     - 53.1%
     - no target

The layout pictures of this run's top and of the partition of ``runs/012`` are ``runs/deskew_route.png`` and
``runs/tributary_route.png``.

Not done
--------

The figures were not recorded into ``runs/signoff.csv`` (no ``--record``), so the top's ``record`` check compares
with ``runs/010``. The top has not yet been built with the routed buffer ECO of ``runs/012``.
