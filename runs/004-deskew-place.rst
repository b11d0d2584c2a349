Top placement at 941 ps
=======================

``make place-deskew`` placed the top with the four partitions as macros, from the abstract and the Liberty views of
the placed partition (one session a corner, from an SDC without driving cells). The timing is the flow's own report
at SS with ideal clocks, so it leaves out the partitions' insertion delay and the real clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - outline
     - 441.9 x 200.9 um (2.20:1), core 439.8 x 198.7 um
   * - partitions
     - ``u_xi`` and ``u_yi`` R0, ``u_xq`` and ``u_yq`` MX, channels 9.72 um (horizontal) and 9.94 um (vertical)
   * - SRAMs
     - both ``fakeram_256x64`` in the east column, MY, facing 43 um of logic
   * - placed cells
     - 37,691 (31,592 logic, SLVT 10.3%)
   * - utilization
     - 72.4% of the core, SRAMs and partitions included
   * - WNS, TNS at SS
     - +1.4 ps, 0 ps

The worst paths are inside the spectral estimator's averaging datapath::

   Startpoint: u_estimator.own_first[15]_reg
   Endpoint: u_estimator.own_difference[35]_reg
                                  1.4   slack (MET)

The floorplan check (``make check-deskew``) passed: channels, partner pins 10 um apart at most, ``clk`` below the
vertical channel, partitions and SRAMs south of the north strip, M9 supply pins in the south 90%, the M6 pairs at the
fixed heights over the partitions, 8 top chains of 433 or 434 flops and the 32 partition chains wired to their ports.

Still wrong: top cells are placed in the north 10% strip above ``u_yi``, where the plan keeps no cells so that the
reduced revision can give the strip up. The check does not look for cells there yet. One scan input pin exceeds the
slew limit by 1 ps.
