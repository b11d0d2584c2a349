014: the top's violation classes
================================

The top of ``runs/011`` failed sign-off on five classes: setup, hold on one scan input, data slew, clock (port
skew and clock-pin slew) and the wire-length record. Each was read back to its cause on that run's databases, and
the fixes went into one rebuild of the top from its floorplan, built by ``make`` at ``THREADS=8`` in a clone of
``0fb0aaa`` (through detailed route) and ``825575b`` (routed ECO on), against the partition database and views of
``runs/012``. The commits between change only the trunk balance of the routed ECO, which the first two ECO runs
stopped on (below).

The partition was not rebuilt. The flow changes since ``runs/012`` leave its stages as they were: its scan
order (``bands``), its repair margins on global routes (0%, the tool's default), and a routed ECO whose trunk
balance needs a trunk that the partition does not have. Its stamps were written again for the new scripts with
their dates kept, so that ``make`` took its database as built. Its whole sign-off, run again at ``825575b`` with
the new die-area goal, passed::

    SIGNOFF PASS tributary: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup: the divider across the channel
-------------------------------------

The worst path at SS ran from ``u_estimator.u_divider.state[0]_reg`` to ``low_borrow_reg``, 885 ps of data in 33
SLVT cells. Two of its stages carried wires: ``place8505`` drove 25.8 fF and the next OR4 took 114.7 ps, and
``place7880`` drove 23.3 fF and the next MAJ took 95.5 ps. The divider's registers stood in two clusters 60 um
apart, at x 306 to 335 um in the horizontal channel between the Y partitions and at x 391 to 418 um east of the
SRAMs. Global placement had spread 955 of the top's cells into that channel. The path read -57.6 ps at global
route, and the Vt swaps of the ECO took it to -10.0 ps.

A soft blockage now keeps global placement out of that channel (``flow/floorplan_deskew.tcl``). The divider's
registers then stood within x 383 to 410 um and y 100 to 118 um, the channel held 24 cells, and the divider left
the worst paths at global route.

Hold and slew: the scan order
-----------------------------

The top's chains took their flops by angle about the core's centre, so an arc across the east column hopped the
column's width at every flop, and the first flop of ``scan_in[38]`` stood at the north end of the east column,
far from its south pin. The long scan wires gave most of the slew misses on ``SI`` pins (0.497 ns at
``u_estimator.auto_capture[19]_reg/SI``). Each arc is now stitched as a tour from its flop nearest ``scan_in`` to
its flop nearest ``scan_out`` (nearest neighbour, then 2-opt within a window), with the arcs counted from the scan
ports round::

    [INFO FLW-0014] chain 33: 438 flops, 699 um of hops, longest 12.5 um
    [INFO FLW-0014] chain 38: 438 flops, 1426 um of hops, longest 385.9 um

The hops came to about 7,500 um in all. On the placement of ``runs/011`` the angle order had come to about
68,000 um, and the tours to about 7,200 um. Chains 32, 38 and 39 keep one long hop each, out to the west column or
along the south band and back.

The repair on global routes mends the top's slews with a 15% margin (capacitance 10%). At global route the flow
then read one slew miss, against 51 in ``runs/011``.

Clock: the trunk balanced on estimates
--------------------------------------

The trunk is balanced at the clock tree on placement estimates. Clock arrival at the registers of ``runs/011``,
from the final database and its extraction (``flow/clock_report.tcl``, SS):

.. list-table::
   :header-rows: 1

   * - region
     - registers
     - at the tree, estimate (ps)
     - routed, mean (ps)
     - routed, range (ps)
   * - west, port registers
     - 384
     - 429.6
     - 408.5
     - 402.5 to 437.4
   * - channels, port registers
     - 194
     - 433.6
     - 424.2
     - 410.5 to 442.3
   * - east, port registers
     - 192
     - 425.5
     - 467.5
     - 461.4 to 477.1
   * - east, others
     - 2,623
     - 
     - 466.8
     - 422.4 to 487.8

The east region came 58 ps behind the west column once routed, at every corner (TT 315.6 and 367.3 ps, FF 261.3
and 308.9 ps), and the port registers spread over 100 ps against 5% of the period either side of their mean.

Two places to balance again were tried. On the global routes of ``runs/011``'s tree the groups read east 473.1,
channels 439.5, west 441.9 and partitions 438.5 ps: the east's lag showed only in part and the west's lead not
at all, and estimating again after a stage went in stopped the flow (``EST-0104 inconsistent parasitics state``).
On the extracted parasitics of the routed database, the same groups read east 466.8, channels 426.8, west 408.6
and partitions 442.1 ps, and 7 stages took them to 463.8 to 477.7 ps. The routed ECO now does this. A stage is a
copy of the group's root placed after it, so the trunk's long legs keep their wires and their extraction. A BUFx4
stage there had added 39 ps ahead of the partitions' pins against 25 ps elsewhere.

In this run::

    [INFO FLW-0055] trunk round 0 (extracted): east 513.0, west 435.9, channels 443.6, partitions_0 461.2, partitions_1 494.6 ps
    [INFO FLW-0055] trunk balanced (extracted): east 513.0, west 504.9, channels 512.8, partitions_0 507.1, partitions_1 516.9 ps, 9 stages added

The first ECO run stopped on an empty group, since a branch's partition pins now lie behind its stages. The second
ended with 0 router violations but left the stage nets unrouted, since the global router takes only nets changed
after its incremental start. The stages now go in after it, and the Vt swaps, which must come before it, are made
against the clock before its balance. In this run they swapped 2,313 cells for a worst of -26.5 ps that the
balance would have removed.

Tried and not kept
------------------

- Inclusive placement regions for the input registers (west column) and the output registers (east of the SRAMs).
  Global placement took them, and detailed placement then failed (``DPL-0036``) on cells of other groups inside
  the regions.
- Both valid registers held beside their pins through global placement. ``sample_in_valid`` had missed setup by
  32.5 ps at global route, its register 178 um from its pin in the vertical channel. Held, its path left the worst
  list, but the placement round it changed and ``u_sequencer.done_register[1]_reg`` to ``update_count[31]_reg``
  read -57.9 ps (TNS -455.8 ps, against -32.5 and -75.5 ps without). That path crosses from the channels to the
  east column and then through 14 OR3 stages of the count's borrow.

Result
------

The top's whole sign-off on this build (``signoff run signoff/deskew.toml --record`` in the clone, where no
specification lock can be read)::

    figures: ... synth_cells=28289 die_area_um2=81304 core_area_um2=79980 cell_area_um2=4537 wire_length_um=3.3887e+05 power_mw=192.74 period_ns=0.941 setup_slack_ns=0.010228 hold_slack_ns=-0.003161 ...
    SIGNOFF FAIL deskew (not signed off): 24 passed; failed: slack, clocks, electrical, levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

``clocks`` and ``levels`` failed only on pending rows whose items now pass, and ``record`` only on its row for the
wire length, which it could not compare while recording. The misses that remain:

- hold -1.3 ps at TT and -3.2 ps at FF, both modes, on ``scan_in[38]`` to ``u_link.response_data[6]_reg/SI``. The
  ECO had repaired it to +4.5 ps on its own timing with its 3 ps margin.
- slew 0.3243, 0.3233 and 0.3227 ns at SS on ``_31200_/Y``, ``_31204_/Y`` and ``_31207_/Y``: INVx2 drivers of the
  2-load write-data nets ``csr_wdata[17]``, ``[21]`` and ``[24]`` from the vertical channel to both X partitions.
  The ECO listed them as over 304 ps but could not split them.

.. list-table::
   :header-rows: 1

   * - class
     - before (``runs/011``)
     - after
   * - setup at SS
     - -10.0 ps
     - +10.2 ps
   * - hold
     - -10.9 ps at SS, -6.7 ps at TT, -5.4 ps at FF
     - passes at SS; -1.3 ps at TT, -3.2 ps at FF (1 endpoint)
   * - data slew
     - 116 pins at SS (0.4966 ns), 16 at TT, 13 at FF
     - 3 pins at SS (0.3243 ns), none at TT and FF
   * - port skew
     - 51.2 ps at SS
     - 41.5 ps at SS, 41.6 ps at TT, 39.9 ps at FF (limit 47.05 ps)
   * - clock-pin slew at TT
     - 64.7 ps
     - 54.9 ps
   * - wire length
     - 413,290 um
     - 338,874 um (global route 391,955 um, against 473,868 um)
   * - worst setup at global route
     - -57.6 ps (divider)
     - -32.5 ps (``sample_in_valid``, port path)
   * - IR drop, power
     - 1.826% and 1.849%, 193.2 mW
     - 1.826% and 1.850%, 192.7 mW
   * - cells, SLVT
     - 35,818, 11.7%
     - 35,838, 11.4%

Clock arrival at the port registers of the final database (``build/deskew/reports/clock_regions.rpt``, late
arrival without derates, so sign-off's early figures lie a little lower):

.. list-table::
   :header-rows: 1

   * - corner
     - west ports, mean (range)
     - channel ports, mean (range)
     - east ports, mean (range)
     - all ports, mean
   * - SS
     - 503.0 (497.6 to 507.4)
     - 513.0 (468.2 to 523.5)
     - 516.3 (508.1 to 525.9)
     - 508.8
   * - TT
     - 376.8 (371.7 to 381.0)
     - 379.6 (348.5 to 388.3)
     - 398.0 (391.2 to 405.6)
     - 382.8
   * - FF
     - 306.1 (301.2 to 310.5)
     - 305.6 (282.2 to 313.9)
     - 330.2 (324.1 to 336.7)
     - 312.0

The channels' port registers spread widest, 55 ps at SS. They are the output registers of the X partitions and
the valid registers, which stand in the vertical channel on a tree of their own.

Own checks on the same build: targets, scan shift and the summed IR drop (2.474% and 2.496%) pass at both levels,
with four-state and latency. Flat timing fails on the same scan input path: hold -3.8 ps at FF in both modes, with
setup +5.2 ps and hold +15.6 ps at SS.

The ECO's fixes for the last two misses, a 10 ps hold margin at the top and the next stronger drive for a slew net
that cannot be split, were committed after this run at ``5346cea``.

Not run: ``lock`` in the clone (it passes in the project), and the reduced revision on this base.
