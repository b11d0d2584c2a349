010: the top's clock in regions, the estimator's divider, the partition's straps and the north strip
=====================================================================================================

Runs of the top through its clock-tree stage with the final partition views of ``runs/008`` (outline and RTL of
``runs/009`` unless said), and one partition run with denser straps. Figures are the flow's own reports
(``build/LEVEL/reports``) or, where named, sign-off's.

Top clock: regions
------------------

In ``runs/009`` one tree over all the top's registers was about 450 ps deep and reached the west column's input
registers 140 ps after the east column. The top's registers now fall into regions round the partitions, each with
a tap buffer at the centre of its registers and a tree of its own below it (``clock_tree_synthesis -clk_nets``),
and the trunk's legs run from the crossing of the channels to the taps. The first run found these regions::

    [INFO FLW-0057] clock region north: 896 sinks, tap at (282.3, 179.8) um
    [INFO FLW-0057] clock region channels: 416 sinks, tap at (231.0, 94.7) um
    [INFO FLW-0057] clock region east: 1710 sinks, tap at (394.7, 111.7) um
    [INFO FLW-0057] clock region west: 371 sinks, tap at (1.6, 84.2) um

Inside each region the tree held its registers close (SS, from the clock-tree database, before repair):

.. list-table::
   :header-rows: 1

   * - region
     - registers
     - mean arrival (ps)
     - spread (ps)
   * - east
     - 1,710
     - 498.6
     - 492.4 to 510.2
   * - channels
     - 416
     - 480.6
     - 461.8 to 495.5
   * - north
     - 978 (clock gates included)
     - 497.7
     - 370.6 to 534.4, the early ones being the six clock gates
   * - west
     - 371
     - 506.3
     - 501.0 to 529.7

The delay stages that balance the regions against the partitions took three tries:

- One stage at a time into the earliest group never settled: a BUFx4 stage adds about 26 ps, more than twice the
  10 ps tolerance, so the groups leapfrogged each other for 20 steps.
- Whole stages towards the latest group, with the latest group taken anew each round, chased its own overshoot
  (17.2 ps apart after 21 stages).
- Whole stages towards the first latest group, held fixed, end within half a stage of it. The tolerance is now
  15 ps and a wider spread is reported.

After repair this tree left hold at +10.6 ps with 2,680 hold buffers (``runs/009``: -15.9 ps with 3,097) and one
setup miss, on the estimator's divider.

Estimator divider
-----------------

The clock-tree report's worst path::

    Startpoint: u_estimator.slope_sum[1][9]_reg
    Endpoint: u_estimator.u_divider.remainder[38]_reg
    ...
                                 -73.8   slack (VIOLATED)

It selects the numerator by job, takes its magnitude (a 41-bit negation, mapped as a chain of OR5 gates) and loads
it into the divider's remainder, 880 ps of logic in one cycle. ABC's script maps for least delay whatever the
``-D`` given, so a tighter synthesis target did not change the netlist (same 27,626 cells). The RTL change: the
selected numerator and the divisor are registered when the job starts, the magnitude is taken from that register,
and the divider starts one cycle later, so every job takes one cycle more. Sign-off's bench passed with it (12 of
12 items, ``signoff run signoff/deskew.toml --only lock,design,bench``), and so did the four-state run. A first
version registered the dividend after the magnitude instead, which only moved the endpoint
(``u_estimator.divider_dividend_high[33]_reg``, -601 ps before repair at placement), and was replaced before any
later run. After the change the clock-tree stage ended at +2.2 ps setup.

SRAM clock pins on the port's net
---------------------------------

With regions, the tree builder repeated the clk port's net to the taps with a BUFx12f, which was not among the
tree's buffers. Both SRAMs then found no leaf and hung on the port's net::

    [INFO FLW-0051] u_auto_memory.u_macro clock pins on clk
         4  116.7  854.2  139.0  139.0 ^ clk (in)

That 854 ps slew took every group's arrival up by about 150 ps and left hold at -192.1 ps into
``u_auto_memory.u_macro``. BUFx12f is now a tree buffer of the top, and a repeater that drives nothing once the taps
hang on their legs is removed.

Partition straps
----------------

The partition's drop of 1.135% (VDD) and 1.184% (VSS) in ``runs/008`` peaked at both register files alike, 7.9 mV,
with one M5 strap pair across one of them and two across the other. With the straps every 2.7 um instead of 5.4 um
(feed points 900 VDD and 915 VSS at the top's M6 crossings), the partition ran again from its floorplan:

- flow: global route -21.8 ps (against -4.1 ps at 5.4 um), after the routed ECO +5.3 ps setup and +4.6 ps hold;
- ``signoff run signoff/tributary.toml --only ir``: 4.54 mV on VDD and 4.52 mV on VSS (0.65%), at register file
  ``g_bank[1]``, within the 1% share. The two pending rows were removed.

North strip (review N2), second attempt
---------------------------------------

The north pins now sit over the east column at 0.768 um, the strip has no rows, and the SRAM stack stands 40 um
south of the strip. Global and detailed placement finished (``runs/006`` stopped in detailed placement); the placed
top was at -27.4 ps, on the scan enable's path to the west column's input registers, which the flow times at a
300 ps input delay to get shift-mode hold repair. Its clock-tree stage ran with the SRAM fault above and is not
judged.

The top to GDS and its sign-off
-------------------------------

With the partition's new views, the north strip fix, the divider change and ``scan_en`` at no outside delay in the
flow's timing (at 300 ps its 400 um run to the west column missed by 212 ps at placement and drew repair away from
real paths), the top ran from its floorplan with ``make THREADS=8 cts-deskew`` and ``make THREADS=12 final-deskew
gds-deskew views-deskew``:

- placement -6.1 ps (ideal clock);
- clock tree: three regions (east 2,829 registers, channels 264, west 382) and no north band, the SRAMs on twins of
  their nearest leaves, six idle repeaters removed, the groups balanced within 3.6 ps after 16 delay stages
  (``trunk balanced: partitions_0 431.2, partitions_1 429.6, east 428.8, channels 431.6, west 432.4 ps``); after
  repair +3.2 ps setup and +11.0 ps hold with 1,514 hold buffers;
- global route -36.6 ps, all on the flow-only ``scan_en`` paths to the west column, no overflow;
- detailed route 0 violations; the routed ECO's Vt swaps took setup from -5.8 ps to -0.6 ps.

``signoff run signoff/deskew.toml -j 12 --record``: 24 checks pass, among them drc, lvs, equiv, gatesim, ir,
routing, placement, grid, crossings, sdc, exceptions, power, mutants and coverage. Five fail, each listed in
``signoff/pending``:

- slack: setup -0.6 ps (one CORDIC endpoint), hold -4.1 ps at FF (one scan path);
- electrical: slew up to 0.455 ns against 0.32 ns on the configuration write bus (``u_csr.csr_wdata``), which runs
  from the east column to every partition;
- clocks: clock-pin slew 70.4 ps at TT against 60 ps on one leaf (7 pins, ``u_csr.csr_wdata[34]_reg/CLK``);
  latency 402 ps, skew 59 ps, port skew 42 ps;
- rtl: 530 of 3,494 registers and 90 of 1,178 partition inputs differ from the RTL or have no partner, all on the
  configuration registers, while equiv (synthesis against layout) passes; not yet traced;
- levels: the partition's whole run fails electrical.

The partition's whole run (``signoff run signoff/tributary.toml -j 4 --record``) passes everything but the
fast-corner slew of 11 pins on one scan-enable net (0.3302 ns against 0.32 ns): setup +5.3 ps, hold +4.8 ps, IR
0.648% and 0.646%.

Own checks on these databases: the targets of both levels pass (top: no cell in the north strip, 0 of 69 north pins
west of the east column, SLVT 13.5%), scan shift passes on 8 partition chains and 40 top chains (17,863 flops),
latency is 12 cycles on every tributary, and the summed IR is 2.476% (VDD) and 2.498% (VSS) against 3%. Flat timing
first failed on 487 drivers without parasitics in every session. ``report_parasitic_annotation
-report_unannotated`` lists them: the tree builder's dummy loads (``clkload*``, 159 in the top's netlist and 74 in
each partition's) and 32 unused read outputs of ``u_auto_memory.u_macro``, drivers with no load. The check now counts
only drivers with loads (0 here; 96,268 on a partition SPEF with every second net left out) and fails on the top's own
misses, -0.6 ps setup at SS and -4.1 ps hold at FF.
The top's layout picture is ``runs/deskew_route.png``.
