Own checks
==========

These checks cover the targets that ``signoff`` does not measure. Each one writes ``result.txt`` in its own folder
under ``build/checks`` and exits nonzero on a miss, and also when it cannot run: a missing file, an unparsed report
or a tool that stops is a failure, never a pass.

Final targets of each level
---------------------------

``make check-targets-tributary`` and ``make check-targets-deskew`` read ``build/LEVEL/6_final.odb`` in OpenROAD
(``flow/check_targets.tcl``) and write one line for each target, with the figure, the limit and the verdict, to
``build/checks/targets_LEVEL/result.txt``. The pin rules and the plan's figures are shared with the floorplan check
through ``flow/check_common.tcl``.

.. list-table::
   :header-rows: 1

   * - target
     - level
     - limit
     - how it is measured
   * - utilization
     - partition
     - 54% +/- 2 points
     - cells, taps and register files over the core area, fill and decap left out
   * - SLVT share
     - both
     - at most 25%
     - cells whose master ends in ``_SL`` over all standard cells, with taps, fill, decap and macros left out
   * - channels
     - top
     - above 0, at most 10 um
     - gaps between the partition outlines, both horizontal and both vertical
   * - pin edges
     - both
     - no pin off its edge or layer
     - the floorplan check's rules, one pattern per port group
   * - partner pins
     - partition
     - no bit misplaced
     - ``partner_in[i]`` right after ``partner_out[i]`` along the south edge, bits in order
   * - ``clk``
     - top
     - below the vertical channel
     - pin centre between ``u_xi`` and ``u_yi``
   * - west and east pins
     - top
     - south 90% of the edge
     - highest pin edge over the die height
   * - north pins
     - top
     - over the east column
     - every north pin east of the Y partitions, above the link and the reset stages
   * - supply pins
     - both
     - M5 (partition), M9 in the south 90% (top)
     - layers and highest edge of the VDD and VSS pin shapes
   * - routing layers
     - both
     - signal M1 to M5 (partition), M1 to M7 (top), M8 and M9 power only
     - every wire segment, via and patch of every net, read with the wire decoder

The plan gives the partition's 54% without a tolerance. The core is sized once, from the scan netlist, with a
margin for the cells that the clock tree and repair add, and that growth is known only after routing. The check takes 2
points either side of 54%, which is about 4% of cell growth, so the check fails when the margin was misjudged by
more than that.

On the partition's final database (straps every 2.7 um, commit ``3c051e2``) every target passes:

.. list-table::
   :header-rows: 1

   * - target
     - figure
   * - utilization
     - 53.1%
   * - SLVT share
     - 18.0% (8,669 of 48,205 cells)
   * - pins off their edge or layer
     - 0 of 521
   * - partner bits misplaced
     - 0 of 96
   * - supply pins
     - M5, 121 shapes
   * - routing layers
     - signal M1 to M5 on 48,506 nets, supply M1 to M5

On the top's final database (``runs/010``) every target passes as well: channels 6.46 um (horizontal) and 9.77 um
(vertical), ``clk`` at x = 188.22 um between 183.33 and 193.10 um, the highest west or east pin at 88.9% of the
height, the 69 north pins all east of 360.0 um, no cell in the north strip, SLVT 13.5% of 35,257 cells, supply pins
on M9 (38 shapes) in the south 90%, signal wires on M1 to M7 and M8 and M9 for power only.

The target "cells in the north strip" counts every instance whose box reaches above 90% of the height, fill and
taps included. It failed on a copy of the top's final database with ``clk_trunk_stage_0`` moved to (400, 185)
um: ``cells in the north strip 1 (clk_trunk_stage_0) ... FAIL``.

The check failed on a copy of the partition's final database with 29,484 more cells swapped to SLVT,
``partner_in[7]`` moved 3 um east and an M6 stripe added to ``clk``: SLVT 79.2%, 1 partner bit misplaced and a
signal wire on M6, four misses.

Latency of each tributary
-------------------------

``make check-latency`` measures the pin-to-pin latency of every tributary on the RTL with the top-level testbench
and the model's vector writer. ``scripts/check_latency.py`` writes one vector set for each tributary, lane and
setting of ``tests/cases/latency/impulses.json``: a single impulse on lane 0 or lane 11 at setting 0 or 127
(3 + 31/32), all other samples zero, after a write of the setting with the automatic updates off. The bench, built
with Verilator, runs each set as its ``delay`` run, checks every output beat against the model and prints the
impulse's latency as ``FIGURE latency_cycles``. The check fails when a run does not pass, prints no figure, gives
more than 13 cycles, or when the four tributaries differ at any lane and setting.

On the RTL of commit ``8cf7f1d`` every tributary gives 11 cycles from lane 0 and 12 from lane 11, at both settings,
so the latency is 12 cycles on all four. A copy of the run logs with one figure raised to 14 and another removed
fails on both, and on the lane and setting where the tributaries then differ.

Test signal and its bench run
-----------------------------

``make check-signals`` draws the model's dual-polarization 16-QAM signal (``model/signals.py``) at each roll-off of
``tests/cases/signals/qam.json`` and checks it against what the specification states for it: the clock tone on the
symbol-rate bin, no correlation between I and Q of a polarization within 8 lags, the SNR, the band edge, the skew
read from the tone's phase, ``k`` and the imbalance. It prints one line a check and fails on any miss. A copy with
the mixing put on the in-phase tributary fails the imbalance checks, and a copy with XQ repeating XI one symbol later
fails the check over 8 lags (``runs/021``).

``make bench-qam`` writes the vectors of ``tests/cases/qam/qam_loop.json`` (two automatic updates at the firmware
settings) and runs them on the top-level testbench, built as for the latency check, against the model bit for bit.
It fails when the bench does not print ``BENCH PASS`` for the case, and was seen failing on a case longer than the
bench's stimulus memory (``runs/021``). It stays out of ``make ci`` and out of the sign-off's bench runs, which the
mutant check repeats for every mutant.

Summed IR drop
--------------

The static drop of the two levels adds, since the top feeds each partition at its M5 straps. ``make check-ir-sum``
reads the ``ir`` items of ``build/signoff/tributary/report.json`` and ``build/signoff/deskew/report.json`` and sums the
partition's drop and the top's for each rail, against 3% of the supply. A report counts only if its inputs name the
level's ``6_final.odb`` with the hash of the file now in ``build``.

The partition's own run must be fed only where the top's M6 pairs cross its M5 straps, so that the drop along M5
between the crossings is counted. ``flow/ir_sources.py`` reads the VDD and VSS straps of the partition database and
the M6 width, spacing and pitch of ``flow/settings/grid.tcl``, and writes those crossings to
``signoff/tributary.power.toml`` as ``[power]`` sources, which ``signoff/tributary.toml`` includes. The pairs are
centred on the partition's middle and repeat every pitch. pdngen starts each pair with ground, so in an R0 copy VSS
is the lower strap and VDD the upper one. The file holds the points of the R0 copies. In the MX copies the two nets
swap, which moves every feed point 0.384 um along its strap. ``make ir-sources`` rewrites the file from the grid
stage's database. The check writes the points again from the final partition database and fails if they differ from
the committed ones, or if the top's M5 to M6 vias over any copy of the partition stand anywhere else than at the
points of its orientation. A via within 25 nm of its point is taken as at the point, because placement keeps each
copy's pins on the M4 tracks and can move a copy half a track (24 nm) off the M6 pitch.

An early partition run, fed at its 450 VDD and 465 VSS crossings, read 1.135% on VDD and 1.184% on VSS, above its
1% share. With a made-up top report of 1.9% and 1.7% the check summed 3.035% and 2.884% and failed on VDD. At the
strap pitch of 2.7 um and the 900 VDD and 915 VSS crossings, the partition reads 0.648% and 0.646%, and the sum with
the top passes (2.474% and 2.496% in ``runs/``, run 015). The
top's vias over all four copies stand at the feed points on its grid and clock-tree databases. With a copy of
``grid.tcl`` whose M6 pitch was doubled, 1,952 vias missed them and the generator stopped.

Flat timing
-----------

``make check-flat-timing`` times ``deskew`` with its four partitions flat in OpenSTA (``flow/flat_timing.tcl``),
one session for each mode and corner: the ASAP7 Liberty of the corner and the SRAM views, both final netlists linked
at ``deskew``, the top's SPEF and the partition's SPEF below each of ``u_xi``, ``u_xq``, ``u_yi`` and ``u_yq``, and
the top's SDC of the mode read with the tree built, so that clocks are propagated and the port budgets count from the
mean arrival. The derates are the SDC's 5%, and 10% on the SRAMs. The top's SDC names only its own SRAMs, so the
session gives the partitions' register files the 10% of their own SDC.

Setup is judged at SS and hold at SS and FF, in both modes. The check fails on negative slack, on a driver with
loads but without parasitics, on a missing file or a session that stops. A driver without a load has no wire to
annotate: the tree builder's dummy loads (``clkload*``) and unused SRAM read outputs. The session lists every
unannotated driver (``report_parasitic_annotation -report_unannotated``), finds each among the output pins by its
full name, and counts it as a miss if its net has a load or if its name matches no pin. Note that hold inside a
partition can read a few ps worse flat than in the partition's own run.

On the final databases of ``runs/010`` every session finds 487 unannotated drivers, all without a load (159 dummy
loads in the top, 74 in each partition, 32 unused SRAM outputs), and none with one. Setup was -0.6 ps at SS in mode
``func`` and hold -4.1 ps at FF in both modes, the same paths as the top's sign-off. Before the load test it counted
all 487 as misses. In the ``make signoff`` run of ``runs/011`` (479 drivers without a load, none with one) setup is
-10.0 ps at SS and hold -8.3 ps at SS and -13.6 ps at FF (-196.3 ps in all), worst on the scan input path from
``scan_in[38]`` that also misses in the top's sign-off. On the top's rebuild of ``runs/014`` setup is +5.2 ps and
hold +15.6 ps at SS, and hold -3.8 ps at FF in both modes, on the scan input path to
``u_link.response_data[6]_reg/SI`` that misses by 3.2 ps in the top's sign-off. After the ECO of ``runs/015`` it
passes: setup +5.2 ps and hold +28.1 ps at SS, hold +2.5 ps at FF, in both modes.

It failed on a bad input: the partition's SPEF with every second net left out
(``--partition-views`` pointing at such a copy) gave 96,268 drivers with loads and without parasitics in each
session, and hold down to -26.9 ps. Judged on made-up session summaries it failed on a hold slack of -1.5 ps, on a
session with no constrained path and on missing summaries.

Scan shift simulation
---------------------

The flow gives every flop a ``SDFHx*`` scan twin, which has only a ``QN`` output, so each flop inverts along its
chain. Each partition has 8 chains (``scan_in[7:0]`` to ``scan_out[7:0]``) and the top 8 of its own (bits 39:32).
Top bits ``8 t + c`` pass straight to chain ``c`` of partition ``t`` (``u_xi``, ``u_xq``, ``u_yi``, ``u_yq``).

``make check-scan-shift-tributary`` reads ``build/tributary/6_final.v``. ``make check-scan-shift-deskew`` reads
``build/deskew/6_final.v`` and ``build/tributary/6_final.v`` and simulates the top flat, so all 40 chains are
shifted. ``scripts/scan_shift.py LEVEL --netlist FILE`` runs the same check on another netlist. The result is in
``build/checks/scan_shift_LEVEL/result.txt``, one line per chain.

The script first traces each chain in the netlist from ``scan_in[i]`` through ``SI`` and ``QN``, buffers,
inverters, assigns and partition boundaries. A chain fails the trace when its path ends, forks to two loads,
loops, reaches another ``scan_out`` bit, crosses a net with more than one driver, or, at the top, does not pass
through the partition chain above. Every scan flop must lie on exactly one chain.

It then shifts a pseudo-random pattern through all chains at once in Icarus with ``scan_en`` at 1, for twice the
longest chain plus 16 cycles, with every other input at 0. Every flop starts at X, so a chain of ``L`` flops must
show X at ``scan_out`` until the cycle after edge ``L - 1``, and from then on the ``scan_in`` bit of ``L - 1`` edges
earlier, inverted when the chain has an odd count of flops and inverters. Any other value, X or Z there fails
the chain. The length measured this way is printed next to the traced one.

Cell models:

- Combinational cells come from the platform's RVT models in ``$FLOW_HOME/platforms/asap7/verilog/stdcell``, read
  where they lie. The platform has no LVT or SLVT models, so the script writes wrappers that map each ``_L`` and
  ``_SL`` cell to its ``_R`` model (same function).
- The scan flop and the clock gate have own models in the build folder. The platform's ``SDFHx*`` model changes
  ``QN`` in the same time step and event region as its clock edge. With zero delays, a flop whose clock passes
  through buffers then takes its neighbour's new value. A two-flop chain with four ``BUFx2`` cells in front of the
  second clock shifts through in one edge with the platform model and correctly with the own one, which updates
  ``QN`` with a nonblocking assignment. The platform's ``ICGx1`` model lies in the same file as its flops and
  cannot be read beside the own flop models, so the gate is written out as well: a latch open while ``CLK`` is low
  on ``ENA | SE``, ANDed with ``CLK``.
- Every run compares the own models with the platform's ones for all 27 combinations of 0, 1 and X on their inputs,
  and fails on any difference.
- The SRAMs use ``rtl/sim/fakeregfile_64x64.sv`` and ``rtl/sim/fakeram_256x64.sv``.

``--platform-flops`` runs the platform's ``SDFHx*`` and ``ICGx1`` models instead, as a cross-check.

Results:

.. list-table::
   :header-rows: 1

   * - netlist
     - flops on chains
     - cycles
     - result
     - run time
   * - ``build/tributary/6_final.v``
     - 3,578 in 8 chains of 447 and 448
     - 912
     - all 8 chains pass, also with ``--platform-flops``
     - 2.5 min, 3 min
   * - top from its clock-tree database (``4_cts.odb`` written with ``write_verilog``), flat with four copies of
       ``build/tributary/6_final.v``
     - 17,781 in 40 chains of 433 to 448
     - 912
     - all 40 chains pass
     - 12 min

The top's final netlist was not there yet when this was written, so ``make check-scan-shift-deskew`` has not been
run on it.

The check failed on these inputs:

.. list-table::
   :header-rows: 1

   * - netlist
     - result
   * - partition from the placed and clock-tree databases, and the first ``6_final.v``, before the tie net was
       renamed by the scan stitching
     - chain 0 fails: the tie cell that held ``scan_out[0]`` low in the RTL also drove two ``D`` pins, so it was
       kept, and its net kept the name ``scan_out[0]`` after the port moved to the chain. In Verilog that name is
       the port bit, so the tie and the chain's last buffer both drove it, and ``scan_out[0]`` read 0 or X. The top's
       ``scan_out[32]`` failed in the same way
   * - the first ``6_final.v``, written again with its tie net renamed (all 8 chains pass), with the ``SI`` of one
       flop of chain 1 moved to the ``SI`` net of the flop before it
     - chain 1 forks after its tenth flop, the flush gives 446 flops instead of 447, and 437 flops are on no chain
   * - the same renamed netlist with ``SE`` of the ``DELAY`` register's clock gate tied to 0
     - chains 5 and 6 fail in simulation alone: their traces are whole, but the seven ``DELAY`` flops shift only
       when the gate happens to open

Four-state run after reset
--------------------------

``make check-four-state`` builds ``tb/four_state_tb.sv`` with the RTL of ``flow/rtl_files.py deskew``, the SRAM
models of ``rtl/sim`` and the platform's ``ICGx1_ASAP7_75t_R`` model, in Icarus (``iverilog -g2012``), and writes
``build/checks/four_state/result.txt``. Every register starts at X. The bench drives every input to a known value
from time 0, with ``scan_en`` at 0, and runs:

1. three cycles with ``rst_n`` high, then ``rst_n`` low at exactly 4 rising edges, the minimum reset length;
2. 40 idle cycles, past the first ``sweep_start`` at edge 19;
3. 24 beats of random samples while the link reads ``BLOCK_ID``, ``EST_STATUS``, a partition ``STATUS``, a bin and
   an average that were never written, and every readable register behind a clock gate (the top's configuration
   registers and the partitions' settings), which must read its reset value;
4. a new ``sweep_start``, which copies a nonzero moment of XI to its result register, and writes of other values to
   all those registers, read back, then a second reset of 4 edges in mid-traffic, followed by reads that must
   return the reset values again.

From the cycle after the last edge with ``rst_n`` low, every cycle is checked in its middle:

.. list-table::
   :header-rows: 1

   * - signal
     - checked
   * - ``sample_out_valid``, ``cfg_req_ready``, ``cfg_rsp_valid``
     - every cycle
   * - ``cfg_rsp_data``
     - while ``cfg_rsp_valid`` is 1
   * - ``sample_out_xi`` to ``sample_out_yq``
     - while ``sample_out_valid`` is 1
   * - ``scan_out``
     - every cycle (tied low in the RTL)
   * - each partition's ``samples_out_valid``, ``sweep_done``, and its ``sweep_start``, ``csr_write``, ``csr_read``
     - every cycle
   * - each partition's ``samples_out``
     - while its ``samples_out_valid`` is 1
   * - each partition's ``csr_rdata``
     - three cycles after each ``csr_read``

We count as control outputs the valids, the ready and the partition handshakes, since a receiver acts on them in
every cycle. Data buses carry a defined value only under their valid, as the interface states, and are checked
there. The sample outputs are defined from the first output beat, because the window's previous half reads zero
until the first valid beat.

The first reset cannot show the fault of review finding R10. Before reset the enable of every clock gate is X, so
its gated clock makes X edges, and the register behind it takes its reset value anyway. The second reset starts
from known, written values, so a gate without the reset in its enable stays closed and its register keeps the
written value.

Icarus parses the RTL without change. It only reports that a constant select in an ``always_comb`` makes the block
sensitive to the whole vector (``partition_csr``, ``sample_window``, ``config_link``), which does not change the
result. With 3 reset edges instead of 4, the valids, ``cfg_req_ready`` and the partitions' handshakes are X in the
first checked cycle, so the minimum length is exact.

The check failed on these copies (``scripts/four_state.py --replace rtl/FILE=COPY``):

.. list-table::
   :header-rows: 1

   * - copy
     - result
   * - ``port_register.sv`` without the reset of ``valid_out``
     - ``sample_out_valid`` is X in the first checked cycle
   * - ``partition_csr.sv`` without ``~reset_n`` in the clock gate enables
     - 22 reads after the second reset return the written ``DELAY``, ``K``, ``DWELL``, ``TONE_CENTER``,
       ``TONE_STEP`` and ``MOMENT_LOG2`` values

Reduced-outline revision
------------------------

The reduced revision is ``deskew`` with the north 10% strip given up, a die of 422.928 x 173.016 um built by
``make reduced`` in ``build/deskew_reduced``. Its top keeps the name ``deskew`` and its partitions are the base's,
so the base's checks run on it with the folder's files passed by option. ``make check-pins`` compares its pins
with the base's. The four targets are in ``flow/reduced.mk``:

.. list-table::
   :header-rows: 1

   * - target
     - reads
     - result in ``build/checks``
   * - ``check-targets-deskew_reduced``
     - ``build/deskew_reduced/6_final.odb`` with ``REVISION=reduced``
     - ``targets_deskew_reduced``
   * - ``check-ir-sum-deskew_reduced``
     - the partition's sign-off report and the report named ``deskew_reduced`` in
       ``build/signoff/deskew_reduced``, against ``build/deskew_reduced/6_final.odb``
     - ``ir_sum_deskew_reduced``
   * - ``check-flat-timing-deskew_reduced``
     - ``build/deskew_reduced/6_final.v`` and the SPEF in ``build/deskew_reduced/views``, with the partition's
     - ``flat_timing_deskew_reduced``
   * - ``check-scan-shift-deskew_reduced``
     - ``build/deskew_reduced/6_final.v`` with ``build/tributary/6_final.v``, the 40 chains of the base
     - ``scan_shift_deskew_reduced``

With ``REVISION=reduced`` the target check adds three targets of its own: the die must be exactly
422.928 x 173.016 um, and no instance and no pin shape (signal or supply) may reach outside it. Three targets of the
base have no meaning on the new outline: west and east pins in the south 90% of the edge, no cell in the north
strip, and supply pin shapes in the south 90%. The outline has no strip any more, and its west, east and supply
pins are the base's, which ``check-pins`` holds to the base's coordinates. Each of the three is printed as a line
that says it is not judged and why, never as a pass, and the verdict line counts them. Every other target is
judged as on the base.

``scripts/check_ir_sum.py`` takes the top's report name with ``--top`` (default ``deskew``) and its database with
``--top-database`` (default ``build/TOP/6_final.odb``). The report must carry that name and list that database with
its present hash. The partition's feed points are then held against the reduced top's M5 to M6 vias. Without
options the check runs as before.

Results on the reduced revision built from the base of ``runs/015``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - targets
     - ``TARGETS PASS, 3 of the base's strip not judged``. Die 422.928 x 173.016 um, no cell and none of the 959 pin
       shapes outside it, SLVT 11.2% of 36,350 cells, channels and pins as on the base
   * - IR sum
     - ``IR SUM PASS``. VDD 0.648% + 1.826% = 2.474%, VSS 0.646% + 1.850% = 2.496%, the top's worst drop at
       ``u_auto_memory`` as on the base, and the top's vias over all four copies at the 900 VDD and 915 VSS feed
       points
   * - flat timing
     - ``FLAT TIMING PASS``. Setup +1.9 ps at SS, hold +29.2 ps at SS and +6.9 ps at FF, in both modes, with no
       driver that has loads and no parasitics
   * - scan shift
     - ``SCAN SHIFT PASS 40 chains, 17819 flops``, chains of 438 to 448 flops

The reduced folder had no ``views`` when the flat timing ran, so it was run with ``--top-views`` pointing at a
scratch folder whose three SPEF files were links to ``build/deskew_reduced/6_final.spef``, the file that the views
rule copies there. The reduced revision's sign-off report reads ``SIGNOFF FAIL`` on its ``frozen``, ``goals``
and ``record`` checks. The IR sum reads only its ``ir`` check, which passed. On the base, ``check-targets-deskew``
and ``check-ir-sum`` were run again after the change and wrote the same results as before it.

Each check failed on a bad input:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the base's final database with ``REVISION=reduced``
     - ``die 422.928 x 192.240 um ... FAIL``, one miss
   * - a copy of the base's final database cut to the reduced die, with ``clk_trunk_stage_0`` moved to (400, 185) um
     - ``cells outside the die 1 (clk_trunk_stage_0)`` and ``pin shapes outside the die 69 of 959
       (cfg_req_data[0])``, two misses
   * - ``REVISION=reduced`` with ``DESIGN=tributary``
     - the session stops with ``no revision reduced of tributary``
   * - the base top's report copied to ``deskew_reduced/report.json`` in another ``--reports`` folder
     - ``is the report of deskew``, and ``IR SUM FAIL 3 misses``
   * - the same copy renamed to ``deskew_reduced``
     - ``does not name build/deskew_reduced/6_final.odb among its inputs``
   * - the reduced netlist with ``--top-views build/deskew_reduced/views`` before the views were written
     - every session stops on ``missing file build/deskew_reduced/views/deskew_slow.spef``, four misses
   * - the reduced run's summaries with hold at FF set to -1.5 ps, 12 unannotated drivers in ``shift`` at SS and
       the ``shift`` summary at FF deleted (``--summaries``)
     - ``FLAT TIMING FAIL 3 misses``
   * - the reduced netlist with the ``SI`` of ``u_csr.csr_raddr[0]_reg`` tied to 0
     - ``chain 38 ... FAIL the scan path ends after \u_csr.csr_wdata[39]_reg``, 177 flops on no chain,
       ``SCAN SHIFT FAIL 2 faults``

Functional ECO eco1
-------------------

The eco1 revisions are built by ``flow/eco1_layout.mk`` in ``build/deskew_eco1`` and ``build/deskew_reduced_eco1``
from the release databases, and the base's checks run on them with the folder's files passed by option, as for the
reduced revision. Two more checks read the patched RTL, and one compares pins.

.. list-table::
   :header-rows: 1

   * - target
     - reads
     - result in ``build/checks``
   * - ``check-targets-deskew_eco1``, ``check-targets-deskew_reduced_eco1``
     - the revision's final database, with ``REVISION=reduced`` for the reduced one
     - ``targets_REVISION``
   * - ``check-ir-sum-REVISION``, ``check-flat-timing-REVISION``, ``check-scan-shift-REVISION``
     - as for the reduced revision, from the revision's folder (``flow/revision.mk``)
     - ``ir_sum_REVISION``, ``flat_timing_REVISION``, ``scan_shift_REVISION``
   * - ``check-four-state-eco1``
     - the patched files of ``build/eco1/rtl`` in place of their originals (``--replace``)
     - ``four_state_eco1``
   * - ``check-latency-eco1``
     - the patched RTL (``--rtl build/eco1/rtl``)
     - ``latency_eco1``
   * - ``check-pins-eco1``
     - each eco1 revision's final database against its release's, with no strip, and the two eco1 revisions
       against each other with the reduced revision's strip
     - printed

The four-state and latency checks passed on the patched RTL (run 025). ``flow/eco_compare.py``, which decides what
the ECO copies, was seen to find no change between the release netlist and itself (8,661 sinks proved equal), and
to find the changed sinks of one gate swapped by hand (131 sinks, 14 of them only by the ABC proof, and the 41
other sinks of the gate's fan-out proved equal).

The eco1 revisions are judged on a bench of their own, ``build/eco1/tb/deskew_tb.sv``, which ``make eco1-rtl``
makes from the frozen bench with ``eco/eco1/tb.patch`` and which ``design_eco1.json`` names. ``tb/deskew_tb.sv``
and ``design.json`` of release 1.1 are unchanged. The patch adds to the frozen bench:

- ``cfg_req_ready`` must be 0 from the third edge after ``rst_n`` is first sampled low, where the frozen bench
  checks it from the fourth.
- An ``OFFER`` line of a script puts a request word on the pins ahead of its cycle, and the run fails if
  ``cfg_req_ready`` is 1 before that cycle, so the word must wait for the link.
- ``+test=`` takes several tests separated by commas, which run one after the other. Each test after the first
  takes its own reset, entered from the state that the test before left.
- ``ESTIMATOR_TAPS`` can be set by a define, for runs outside the sign-off, whose bench sets no parameter.

Four cases of ``tests/cases/eco1`` cover the mends, with their scenarios in ``model/scenarios.py``. Each scenario
writes vectors only when the model's reads show the specification's outcome. On the model without the mend,
``delay_write_processing`` stops with ``automatic update from an uncertain estimator state``. The sign-off's bench
takes twelve runs at most, so the four cases share one run with ``tone_control``
(``+test=delay_write_processing,enable_restart,estimator_taps,reset_entry_ready,tone_control``). The bench stops at
its first failure, so a case that fails early in that run hides the results of the cases after it in the sign-off
report.

.. list-table::
   :header-rows: 1

   * - case
     - input and what it checks
     - on the eco1 RTL without the mends
   * - ``reset_entry_ready``
     - five resets of 4 to 8 edges, from cycle 400 to 2000, that meet an idle link or words taken at the first three
       edges after ``rst_n`` is first sampled low, each with a word offered from the fourth edge, which the link
       must leave until edge 4 after the reset
     - ``cfg_req_ready is not 0 at cycle 403, inside the reset from cycle 400 to 403``. With the patched bench,
       ``reset`` and ``tone_control`` fail in the same way at cycles 5820 and 26603
   * - ``delay_write_processing``
     - the QAM signal at ``DWELL`` 48 ``T``, ``TONE_STEP`` 0x800000 and ``EST_CONTROL`` 0x120F, at ``SETTLE`` 1 and
       2. ``DELAY_XQ`` and ``DELAY_YI`` are written 30 cycles into a processing, and ``DELAY_YQ`` at ``E_d + 8``,
       between a sweep's ``sweep_done`` and the start of its processing. The processing must end with
       ``UPDATE_PENDING`` 0 and ``RUN_COUNT`` 0, the delay and ``UPDATE_COUNT`` must stand over the next
       ``E_d + 1``, the processing's ``k`` must be written, and the first sweep recorded after the write must
       replace the averages
     - ``READ 0x0004 taken at cycle 12213: response is 0x0003000d, expected 0x00030009 under mask 0xffff00fd``
       (``UPDATE_PENDING`` 1)
   * - ``enable_restart``
     - ``DWELL`` 48 ``T`` and ``EST_CONTROL`` 0x4005. ``ENABLE`` falls 1,500 cycles into a sweep and rises with
       ``E_s`` at ``E_d - 3``, ``E_d - 5``, ``E_d - 4``, ``E_d - 2``, ``E_d - 1`` and ``E_d`` of that sweep, with
       ``EST_STATUS`` and window 0 ``STATUS`` read every 80 cycles. The dropped sweep must not count in
       ``SWEEP_COUNT``, the new sweep must run to its end and count, no processing may run with the previous bank
       invalid, the firmware ``K_X`` must stand and the last new sweep's ``k`` must be written
     - ``READ 0x0106 taken at cycle 9299: response is 0x00000003, expected 0x00000005 under mask 0x00003e05``
       (``PREVIOUS_VALID`` 0)
   * - ``estimator_taps``
     - lane ``l`` of tributary ``t`` carries ``l + 1 + 3 t`` at ``DWELL`` 192, ``TONE_CENTER`` 0 and
       ``MOMENT_LOG2`` 6. The case reads ``BUILD``, the sweep's length of ``64 DWELL / T`` beats, bin 32 of every
       window, ``MOMENT_OWN`` of XI and the partitions' copies of ``DWELL``, ``TONE_CENTER``, ``MOMENT_LOG2`` and
       ``TONE_STEP``. At four taps that is 3,072 beats a sweep, bin 32 of XI (1,011,936, 0) and ``MOMENT_OWN``
       10,624
     - cannot fail at two taps, the partitions' own default. At four taps (``make check-taps``, below): ``READ 0x0004
       taken at cycle 3147: response is 0x00000001, expected 0x00010001 under mask 0xffff0005``

On the mended eco1 RTL every case passes. ``signoff run signoff/deskew_eco1.toml --only lock,design,bench`` gave
PASS on 15 of 15 items, with 26.6 s of simulation against the bench's 40 s. No case brings ``RUN_COUNT`` to its stop
at 15.

Eco1 bench at four taps
-----------------------

``make check-taps``, one of the own checks of ``make signoff``, builds the eco1 RTL and bench with
``ESTIMATOR_TAPS`` 4 in ``build/eco1/taps4`` and runs every case of the eco1 bench but ``tone_capture`` on vectors
written at four taps, each case in a run of its own. The sign-off's bench runs at the delivered two taps, where the
partitions' own default hides whether the top passes its value down, so this check is the one that shows it.
``tone_capture`` stays out because at four taps the tone's phase comes from the even bins alone (specification,
Functional ECO eco1, Settings), and its loop is not expected to pull every tributary in.

The check writes one line a case to ``build/eco1/taps4/runs.txt``, not a ``result.txt`` under ``build/checks``,
and fails unless every line ends in ``BENCH PASS``. A case whose run stops without a verdict therefore fails, and
so does a bench that does not build. On the eco1 RTL without the mends 13 of the 15 cases fail, ``estimator_taps``
among them (above). On the mended eco1 RTL all 15 print ``BENCH PASS``.

The bench is built with the sign-off bench's Verilator flags (``--x-initial unique``, ``--x-assign unique``,
``FUNCTIONAL`` and ``UNIT_DELAY`` defined) and each case runs with ``+verilator+seed+1``, as the sign-off's runs do.
With those flags all 15 cases print ``BENCH PASS`` on the mended eco1 RTL, and on the eco1 RTL without the mends
(``eco/eco1/rtl.patch`` of ``4008fbb``) 13 of the 15 fail, ``estimator_taps`` and ``reset_entry_ready`` among them,
as with Verilator's plain flags.

Hand-off views
--------------

``make handoff`` copies each revision's views into ``build/handoff/REVISION`` and checks them on the way
(``scripts/check_handoff.py``). ``flow/pin_list.py`` writes the pin list from the final database.

.. list-table::
   :header-rows: 1

   * - view
     - check
   * - GDS
     - the top cell is ``deskew``, every cell has shapes of its own or below it except the fake SRAMs, and
       ``tributary`` is placed in the top with shapes and child cells of its own
   * - Liberty
     - the cell is ``deskew``, and every output's clock-to-output arc at the smallest load is smaller at TT than at
       SS and at FF than at TT, and at FF at most 0.9 of its value at SS
   * - Liberty, ``scan_en`` (``enable``)
     - every delivered view has ``setup_rising`` and ``hold_rising`` on ``scan_en``, related to ``clk``
   * - SPEF
     - the three corner files are byte for byte one extraction
   * - folder
     - exactly the listed views, none empty, and every view that they were copied from still there

The delivered Liberty views are written with ``scan_en`` timed. Mode ``func`` holds ``scan_en`` at 0 by case
analysis, and OpenSTA's ``write_timing_model`` writes no timing group for a pin held constant, so the functional
views (``build/LEVEL/views/LEVEL_{slow,typical,fast}.lib``) have a bare ``scan_en`` pin. ``flow/scan_views.tcl``
(make rule ``scan_views``) writes a second set, ``build/LEVEL/views/scan/LEVEL_{slow,typical,fast}.lib``, for the
partition and for every top revision, one session a corner, from the final database and its SPEF. It sets
``::scan_enable_free``, so that ``scan_en`` is timed as placement times it, and a top's session reads the
partition's views of this set. The hand-off copies these views, and the four top sign-off configurations name the
partition's (``[[macro]]`` ``tributary``, ``lib``), so that mode ``shift`` times ``scan_en`` at the partitions'
pins. The functional views are unchanged and still feed the top's placement and clock tree. Placement times
``scan_en`` at the functional period, where the enable's checks at the partition pins have no function and would
draw repair.

Each set of timed views must pass two checks before ``build/LEVEL/views/scan/checks.txt`` is written:

- ``enable`` fails a view whose ``scan_en`` lacks ``setup_rising`` or ``hold_rising`` related to ``clk``.
- ``functional`` compares each timed view with the functional view of the same database and corner, with the
  timing groups of ``scan_en`` taken out, and fails on any other difference. The one exception is the setup and
  hold of ``scan_in``, which may only grow: the ``SI`` checks of the ``SDFH`` flops apply only with ``SE`` high, so
  holding ``scan_en`` at 0 switches them off. On the partition's placed database they grew by up to 35 ps, and on
  its clock-tree and final databases not at all. A timed view whose ``scan_en`` has no timing group fails as well.

A top's timed views wait for the partition's ``checks.txt``, and the hand-off's Liberty copies and the end of the
chain wait for that of their own level. ``make handoff-REVISION`` runs ``enable`` once more on the three views that
it delivers.

On the partition's final database (make at 4 threads, one corner a session) ``functional`` passes at all three
corners with ``check_handoff: every other arc equal``: 758 groups compared, the 2 groups of ``scan_en`` taken out
and no ``scan_in`` check grown. Its ``scan_en`` checks are set by the 3,578 scan flops, and those of the 9 clock
gates fall inside them:

.. list-table::
   :header-rows: 1

   * - corner
     - setup, rise / fall (ps)
     - hold, rise / fall (ps)
   * - SS
     - 313.1 / 350.8
     - 133.5 / 148.1
   * - TT
     - 263.4 / 307.0
     - 98.8 / 108.7
   * - FF
     - 252.6 / 292.2
     - 78.1 / 83.8

Written and checked so far, each set passing both checks with the 1,381 other timing groups equal to the
functional view's at every corner:

.. list-table::
   :header-rows: 1

   * - revision
     - ``scan_en`` at SS, setup and hold, rise / fall (ps)
     - hand-off folder
   * - ``deskew_eco1``
     - 515.7 / 551.0, 307.9 / 316.0
     - built and checked, ``runs/031``
   * - ``deskew_reduced_eco1``
     - 518.6 / 554.2, 304.9 / 312.7
     - built and checked, ``runs/031``
   * - ``deskew``, release 1.1
     - 518.4 / 553.8, 305.9 / 314.0 (``runs/029``)
     - not built with these views; last built in ``runs/022``, with no check on ``scan_en``
   * - ``deskew_reduced``, release 1.1
     - not written
     - not built with timed views; last built in ``runs/022``, with no check on ``scan_en``

On the base, from the databases of ``runs/011`` with the top's views written again without driving cells, every
other check passes. The GDS has 246 cells, ``tributary`` is placed 4 times with 421,597 shapes and 203 child cells
of its own, and only ``fakeram_256x64`` and ``fakeregfile_64x64`` are empty. The Liberty, a functional view with
``scan_en`` held at 0, has 918 clock-to-output arcs, with medians of 635.9, 480.9 and 390.7 ps at SS, TT and FF and
FF over SS from 0.576 to 0.693. The pin list has 923 pins in 959 shapes: 385 on M4 on each of the west and east
edges, 69 on M5 on the north edge, 82 on M5 on the south edge and 19 M9 straps each of VDD and VSS. The views first
written with the SDC's driving cell on every input had medians of 643.5, 486.1 and 393.6 ps and a mean register
latency of 428.2 ps at SS, against 419.6 ps without it.

Each check was run once on these inputs and failed:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the base GDS with the ``tributary`` cell emptied
     - ``1 cells without layout: tributary``, and with it allowed to be empty, ``tributary is placed 4 times with 0
       shapes and 0 child cells``
   * - a fast view written with SS and FF loaded in one session (``write_timing_model -scene FF``)
     - clock to output 523.9 to 889.5 ps at a nominal 0.63 V, FF over SS 0.996 to 1.000, all 918 arcs out of corner
       order
   * - the Liberty cut off after 300,000 characters
     - unparsed text at its line 11514
   * - the partition's functional views given to ``enable``
     - ``check_handoff: 3 of 3 views have no setup and hold on scan_en: ...``
   * - the partition's functional views given to ``functional`` as the timed ones
     - ``scan_en has no timing groups, so it is not timed``
   * - the partition's timed view of ``4_cts`` against its functional view of ``6_final``
     - ``check_handoff: 2546 differences in the functional arcs``
   * - in make, the partition's functional views of ``4_cts`` put in place of its timed views
     - make stops at ``checks.txt`` with ``Error 1``
   * - a stray file in ``build/handoff/deskew``
     - ``not a view of the hand-off``
   * - ``build/deskew/views/deskew.shift.sdc``, or the functional ``deskew_fast.lib`` while the hand-off copied
       it, deleted after a hand-off
     - ``missing or empty``. Make itself passes over the missing view, because ``.SECONDARY`` treats it as an
       intermediate file once its copy exists
   * - the reduced revision before its stage has run
     - make stops with ``No rule to make target 'build/deskew_reduced/views/deskew.lef'``

Dry run of make signoff
-----------------------

``make check-dry-run``, part of ``make ci``, runs ``make -n signoff`` and fails when the dry run wrote any file
under ``build/verdicts`` or ``build/slots`` other than its own log, or removed ``build/slots/chain.done``. A line of
a recipe that names ``$(MAKE)`` runs even under ``make -n``, so the verdict rule of an own check, which runs the
check's own make in the check slot, wrote ``PASS`` for every own check in a dry run and left the verdict there until
the check ran. The rule now names the sub-make as ``$(SUBMAKE)``, and the marker of the chain's end is removed only
outside a dry run. The check failed on the Makefile of ``bcc6710``: the dry run wrote the lock files of
``flow/slot.py``, 14 verdicts, each ``PASS``, with their logs, and removed the marker.

The same target then reads make's database (``make -pn signoff``) and fails when the verdict of a top's sign-off
run does not name the partition's verdict among its prerequisites. A top's run reads the partition's report under
``build/signoff/tributary`` for ``levels``, and the partition's own run empties that folder while it runs: in
the first run of release 1.2 (``runs/028``) a run of the reduced eco1 revision that started while make ran the
partition's failed ``levels`` with ``no run of its own has judged this GDS``. Before ``f63e7a5`` make ordered the
partition's run first in the check queue but did not make the tops' runs wait for it. The check failed with that wait taken out of the Makefile
(``DRY RUN FAIL: build/verdicts/deskew.signoff does not wait for the partition's sign-off``).

Slots of make signoff
---------------------

``make check-slots``, part of ``make ci``, runs ``flow/test_slot.py`` on ``flow/slot.py`` in a temporary folder,
with short sleeps in place of tool runs and a short polling period. It fails when a check that waits while another
holds the slot starts after a run that asked only when the holder ended, when the two oldest checks do not run side
by side once the chain has ended or a third one runs beside them, when a ticket of a process that has ended holds
back a check, when a second chain run does not start beside the first in the check slot before the chain has
ended, when a check that waits starts ahead of a chain run that asked after it, when a chain run that asks just
after another chain run ended starts behind a waiting check, or when a case does not end within a minute. In the second make of ``runs/022`` make's own sign-off
of the partition waited 1 h 58 min while runs that asked later took the slot each time it freed, since each waiter
polled every 5 s and the first to poll won. Checks now queue by ticket. The test failed on ``flow/slot.py``
with the ticket test taken out: the late run started 0.3 s before the waiter, and a stale ticket was left behind.
On the ``flow/slot.py`` of ``29311da``, where a chain run took only the chain's slot, the chain case fails: the
second chain run started 1.51 s after the first, behind it, and the check 0.41 s after it, ahead of the later chain
run.

The handover case fails when a chain run that asks 0.3 s after another chain run ended, as make starts the stage
that waited for it, starts behind a check that was waiting for the freed slot. In the second run of release 1.2 the
top's sign-off took the check slot as the top's last view freed it (08:12:03), and the reduced revision's cut, which
make started in the same second and which asked for a slot after the sign-off run had taken it, waited 28 min 45 s
for that run to end, with the other slot in the base eco1 revision's detailed route. ``flow/slot.py`` now lets no check take a slot within 10 s of a chain run's end while the chain runs (1 s in
the test). On the ``flow/slot.py`` of ``b475f39`` the case failed: the next chain run started 1.59 s after the
first, behind the check, which started at 1.26 s.
