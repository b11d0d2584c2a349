Partition placement at 941 ps
=============================

``make place-tributary`` (8 threads) took the partition through synthesis, floorplan, grid, scan swap and stitching,
timing-driven global placement and detailed placement. Timing is the flow's own report at SS with ideal clocks,
5% derates and 28 ps of setup uncertainty, before the clock tree and without extracted parasitics.

The first synthesis mapped 30% of the cells to SLVT, over the 25% limit. The flow now keeps SLVT to the cells that
need it, and the placed partition has 22.0%. An early run of the RTL had a worst path from a net with a fanout of 48
in the estimator taps (-0.4 ps), which the RTL's tap-sum stage removed. The Farrow stage 7 of the plan measured
1,168 ps alone, so the RTL moved the branch filters into the window stage and the three Horner steps into stages
4 to 6, with the ports and the latency unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - outline (die)
     - 175.4 x 82.1 um
   * - placed cells
     - 47,848 (46,191 logic, SLVT 22.0%)
   * - cell area
     - 6,100.6 um2, SRAMs 468.2 um2
   * - utilization
     - 47.4% of 13,844.7 um2, before the tree and repair
   * - WNS, TNS at SS
     - +0.6 ps, 0 ps

The worst paths are the ``partner_out`` ports, whose budget leaves 200 ps from the flop to the pin::

   Startpoint: u_farrow.corrected[80]_reg
   Endpoint: partner_out[80] (output port clocked by clk)
                        -713.0  200.0   output external delay
                                  0.6   slack (MET)

Fourteen pins exceed the 320 ps slew limit by up to 14 ps. The core was sized at 54% for the scan netlist with room
for the tree and repair growth, so the utilization of 54% is a target for the routed partition, not yet measured.
