012: routed buffer ECO
======================

The routed ECO of ``runs/010`` swapped Vt flavours only, so it could mend setup but no slew, no clock-pin slew and
no hold. It now goes on from the Vt swaps to a buffer ECO on the routed database, timed with the level's own
extraction at SS, TT and FF (``doc/plan.rst``, routed ECO). Both runs below start from the routed databases of the
``make signoff`` of ``runs/011`` and ran at ``THREADS=6``.

Partition
---------

The partition's one miss was the scan-enable net ``net443``: 75 loads and 108 fF on a BUFx16f, 0.3302 ns at
``clone6551/A`` at FF against 0.32 ns. ``repair_design`` at the same point found no violation at all, although the
net's slew was 0.330 ns at FF (0.311 ns at SS, 0.314 ns at TT). The ECO split the net by its slew at each corner::

    [INFO FLW-0087] 0 clock leaves split
    [WARNING FLW-0093] net _44265_ is over the slew limit and cannot be split
    [INFO FLW-0085] net net443: 38 of 75 sinks moved to load_slew443_split
    [INFO FLW-0094] 1 nets split for slew
    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-0098] No setup violations found
    [INFO FLW-0089] 3 nets to route again

``_44265_`` lies between the ECO's 304 ps and the 320 ps limit and has a logic driver. The router passed over the
whole partition once and needed three more rounds for 66 markers, 18 minutes in all (peak 18.9 GB), and ended
with 0 violations. The stage took 24 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - before (``runs/011``)
     - after
   * - worst slew at FF
     - 0.3302 ns, 11 pins over
     - none over (flow report)
   * - setup at SS, flow report
     - +5.3 ps
     - +5.2 ps
   * - hold at FF, flow report
     - +4.6 ps
     - +5.2 ps
   * - cells, SLVT
     - 48,205, 18.0%
     - 48,206, 18.0%

The partition's whole sign-off on this database:

::

    SIGNOFF PASS tributary: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    figures: ... cell_area_um2=6282 wire_length_um=1.7176e+05 power_mw=41.342 period_ns=0.941 setup_slack_ns=0.005228 hold_slack_ns=0.0051 timed_endpoints=18757 ...

It ran in the experiment's clone, where no specification lock can be read, so ``lock`` was not applicable there.
``signoff run signoff/tributary.toml --only lock`` in the project passed (2 of 2 items). Sign-off's own figures:
setup +5.2 ps at SS (``delay_2[5]_reg`` to ``u_farrow.g_lane[3].c3_3[8]_reg``), hold +5.1 ps, worst data slew
0.266 ns at SS, clock-pin slew 54.5 ps at TT, port skew 12.6 ps, IR drop 0.648% and 0.646%.

The views written from it differ from those of ``runs/011`` by the new buffer's area (6,738.615 against
6,738.936 um2 in the Liberty), by the ``clk`` pin's capacitance and by under 1 ps of arcs, and its mean register
latency moved. Since the top's placement reads the partition's Liberty, ``make`` places the top anew with them.

Top
---

The first top run used the ECO as first written, which split any net over 304 ps with two loads or more. On the
top's routed database of ``runs/011``::

    [INFO RSZ-0034] Found 86 slew violations.
    [INFO RSZ-0038] Inserted 59 buffers in 86 nets.
    [INFO FLW-0086] leaf clknet_leaf_17_clknet_tap_west: 64.7 ps at TT
    [INFO FLW-0085] net clknet_leaf_17_clknet_tap_west: 10 of 20 sinks moved to clkbuf_leaf_17_clknet_tap_west_split
    [INFO FLW-0085] net csr_wdata\[19\]: 1 of 2 sinks moved to _31202__split

Some thirty write-data nets of two loads were split so. Each copy stood among its far load, at the far end of its
input net, which now carried that wire instead. The flow's final report read setup -20.8 ps at SS and a worst slew
of 706 ps at ``_30899__split/A`` (``sweep_start``), worse than before. The data split now takes only nets of 8
loads or more (``eco_split_min_loads``), which still takes the partition's ``net443``. A long net of few loads is
left to ``repair_design``.

A second top run with that limit, from the same routed database and the new partition views, had not finished
when this record was written.

Still open
----------

- The timing of the new and rewired nets in the ECO has no wires: with the extraction loaded, OpenROAD estimates
  no parasitics for them (EST-0027) until the next extraction. The final report shows the outcome.
- The router's full pass makes each ECO cost about as much as the first routing pass.
- The top has not been built from placement with the new partition views and this ECO, nor signed off with them.
