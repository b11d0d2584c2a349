Psammite-Deskew integration notes
=================================

``deskew`` is the blind skew and IQ-imbalance corrector of the receiver DSP. It sits between the ADC deserializers on
its west side and the dispersion equalizer on its east side, and the chip has one. Every cycle of ``clk`` it takes 12
eight-bit samples on each of the tributaries XI, XQ, YI and YQ and returns them corrected and aligned, 12 cycles
later for the worst sample and alike on all four. It is hardened as one block in ASAP7, with four ``tributary``
partitions merged in, and is delivered in two revisions that differ only in their north edge.

The ports, the configuration link and the register map are those of the interface document, and the timing of
reset and of the estimator is that of the specification.

Revisions and hand-off
----------------------

.. list-table::
   :header-rows: 1

   * - revision
     - outline (um)
     - north edge
     - hand-off folder
     - pin list
   * - base
     - 422.928 x 192.240
     - y = 192.240
     - ``build/handoff/deskew``
     - ``deskew.pins.csv``
   * - reduced
     - 422.928 x 173.016
     - y = 173.016, the base less 19.224 um
     - ``build/handoff/deskew_reduced``
     - ``deskew_reduced.pins.csv``
   * - base, eco1
     - as the base
     - as the base
     - ``build/handoff/deskew_eco1``
     - ``deskew_eco1.pins.csv``
   * - reduced, eco1
     - as the reduced revision
     - as the reduced revision
     - ``build/handoff/deskew_reduced_eco1``
     - ``deskew_reduced_eco1.pins.csv``

The eco1 revisions are the two release tops with ``EST_CONTROL.TONE_PHASE`` added by a functional ECO, which also
mends four faults of release 1.1's top (the specification lists them, Functional ECO eco1, Release 1.1). Each keeps
the pins, outline and partitions of the revision it comes from, so it drops into the same place in the chip.
``deskew_eco1`` and ``deskew_reduced_eco1`` are the revisions that ship. Their folders were last built and checked
in run 031, with ``scan_en`` timed in every Liberty view. The folders of ``deskew`` and ``deskew_reduced``, release
1.1, were last built and checked in run 022, and their Liberty views have no check on ``scan_en``.
Every revision carries the cell name ``deskew``. ``make handoff`` writes each folder from that revision's final
database, and ``make handoff-deskew`` writes the base alone. Every folder holds the same views:

- the GDS, with the four partitions merged in. The fake SRAMs (``fakeram_256x64`` in the top, ``fakeregfile_64x64``
  in the partitions) are empty cells, because the platform has no layout for them. The target checks that every
  other cell has layout and that the partition is placed with layout of its own.
- the LEF abstract.
- Liberty at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), one model per corner, each written in an
  OpenROAD session of its own from the final database and the functional SDC without driving cells, with
  ``scan_en`` timed as placement times it and the partitions' views written the same way. Every delivered Liberty
  view carries the setup and hold of ``scan_en`` for mode ``shift``, those of the partitions' scan flops and clock
  gates included. Mode ``func`` holds ``scan_en`` at 0 (Clock and modes). The other arcs are those of a model
  written with ``scan_en`` held at 0, except that the setup and hold of ``scan_in`` may be larger, because the scan
  flops' checks on ``SI`` with ``SE`` high then count. The target checks that every view has setup and hold on
  ``scan_en`` and that every clock-to-output arc at FF lies below 0.9 of its value at SS. The Liberty's area is not
  the outline, which the abstract gives.
- the final netlist.
- SPEF under the name of each corner. ASAP7 has one extraction rule set, so the three files are one extraction,
  and the target checks that they are identical.
- the SDC of modes ``func`` and ``shift``, written from the final database with the clock tree built, with their
  driving cells and loads.
- the pin list: one line for every pin shape with name, direction, edge, layer, x, y, width and height in um, x and
  y at the shape's lower left corner. The supply pins are listed with edge ``area``.

Pins
----

Signal pins are 0.084 um deep and 0.024 um wide, on M4 on the west and east edges and on M5 on the north and south
edges. The table gives the base. In the reduced revision the west, east and south pins keep their exact
coordinates, and the 69 north pins keep their x, their order and their spacing and move south by exactly
19.224 um, to y = 172.932 um.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
     - extent (um)
   * - west
     - M4
     - 385
     - ``sample_in_*``, ``sample_in_valid``
     - y = 3.264 to 170.808
   * - east
     - M4
     - 385
     - ``sample_out_*``, ``sample_out_valid``
     - y = 3.264 to 170.808
   * - north
     - M5
     - 69
     - ``rst_n``, ``cfg_*``
     - x = 364.848 to 417.288, mostly 0.768 apart, y = 192.156 to 192.240
   * - south
     - M5
     - 82
     - ``clk``, ``scan_en``, ``scan_in``, ``scan_out``
     - x = 152.976 to 414.024, ``clk`` at 188.208 to 188.232
   * - over the block
     - M9
     - 19 VDD, 19 VSS
     - supply straps
     - y = 1.071 to 173.016

Every west and east pin lies in the south 90% of its edge, which lets the reduced revision keep them where they are.

Clock and modes
---------------

There is one clock, ``clk``, with no generated clock and no asynchronous input. Every port is registered beside its
pin, so no path runs through the block from one port to another.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk`` period
     - ``scan_en``
     - use
   * - ``func``
     - 941 ps (1.0625 GHz)
     - held at 0
     - normal operation
   * - ``shift``
     - 10 ns (100 MHz)
     - timed input
     - scan shift and the capture cycle after it

Uncertainty is 28 ps for setup and 8 ps for hold in both modes. Derates are 5% early and late on cells and nets,
and 10% on the SRAMs. Setup is closed at SS and hold at SS and FF. The 40 scan chains are reached through
``scan_in`` and ``scan_out``, bit ``8 t + c`` being chain ``c`` of partition ``t`` (XI, XQ, YI, YQ) and bits 39:32
the top's own chains.

Every port budget counts from the mean clock arrival at the block's registers, not from the ``clk`` pin. The
chip's clock at the deserializers' and the equalizer's flops must therefore be balanced against that latency. In
the base eco1 revision's views (run 031, written without driving cells) the mean register latency is 432.9 ps at
SS, 341.3 ps at TT and 288.0 ps at FF, and in the reduced eco1 revision's 432.8, 341.3 and 288.0 ps. Release 1.1's
base reads 426.5, 336.2 and 283.7 ps (run 022). Each reduced revision keeps its base's clock tree.

Reset
-----

``rst_n`` is active low and synchronous, so ``clk`` must run while it is low. It must be sampled low at 4
consecutive rising edges at least (the specification, Clocking and reset): three edges carry it through the reset
stages and the fourth applies it. Edge 0 below is the first edge at which ``rst_n`` is sampled high after a reset.

- Beats taken in the three cycles after ``rst_n`` is first sampled low are lost, because the reset reaches the logic
  behind the ports three edges later.
- Request words taken at the two edges after the first edge at which ``rst_n`` is sampled low are lost, and the link
  takes none at the third. A read header taken at that first edge may or may not be answered.
- ``sample_in_valid`` is ignored at edges 0 to 2, and samples are taken from edge 3 on.

.. list-table::
   :header-rows: 1

   * - output
     - during reset
     - after reset
   * - ``sample_out_valid``
     - 0 from the edge at which the reset reaches the output register
     - 0 until the first new beat comes out, 10 edges after the beat is taken (edge 13 at the earliest)
   * - ``sample_out_xi`` to ``sample_out_yq``
     - not defined (``sample_out_valid`` is 0)
     - defined under ``sample_out_valid``. Until the first valid beat the window's previous half reads zero, so the
       first output beat does not depend on the power-up state
   * - ``cfg_req_ready``
     - 0 from the third edge after ``rst_n`` is first sampled low
     - rises after edge 3, so the first request word can be taken at edge 4
   * - ``cfg_rsp_valid``
     - a pending response is dropped, and the valid is 0
     - 0 until a read is answered
   * - ``cfg_rsp_data``
     - not defined (``cfg_rsp_valid`` is 0)
     - defined under ``cfg_rsp_valid``
   * - ``scan_out``
     - no function outside mode ``shift``
     - no function outside mode ``shift``

Budgets at the pins
-------------------

The table gives the outside path's share of the period, as the SDC's ``set_input_delay`` and ``set_output_delay``
against the mean register clock, with a minimum of 0 ps on every port (the chip's hold side). The sample and
configuration budgets in mode ``func`` are the specification's limits, and the rest are the block's own.
Every input is timed with a ``BUFx2_ASAP7_75t_R`` driver and every output with a 4 fF load.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - ``func`` (ps)
     - ``shift`` (ps)
   * - ``sample_in_*``, ``sample_in_valid``
     - in
     - 612
     - 612
   * - ``sample_out_*``, ``sample_out_valid``
     - out
     - 376
     - 376
   * - ``cfg_req_valid``, ``cfg_req_data``, ``cfg_rsp_ready``
     - in
     - 470
     - 470
   * - ``cfg_req_ready``, ``cfg_rsp_valid``, ``cfg_rsp_data``
     - out
     - 470
     - 470
   * - ``rst_n``
     - in
     - 470
     - 470
   * - ``scan_in``
     - in
     - 300, no function
     - 3,000
   * - ``scan_out``
     - out
     - 300, no function
     - 3,000
   * - ``scan_en``
     - in
     - held at 0
     - 3,000

Supplies and IR drop
--------------------

The supply pins are the block's M9 straps, VDD and VSS, 1.6 um wide. The first VSS strap starts at x = 11.080 um
and the first VDD strap at 13.080 um, and the pair repeats every 21.6 um up to the VDD strap at 401.880 um. Their
pin shapes run from y = 1.071 to 173.016 um, the south 90% of the base, in both revisions, so the reduced revision
keeps every supply pin unchanged. In the base the straps go on north of the pin shapes as plain metal. The chip's
grid lands on these pins from above.

Static IR drop is 3% of the supply per rail for the whole block, shared out as 1% inside a partition and 2% in the
top, because the two levels' drops add. Sign-off feeds the top over its M9 pin shapes, so the chip's own drop down
to those pins comes on top of the block's 3%.

.. list-table::
   :header-rows: 1

   * - rail
     - share (partition + top)
     - partition, run 022
     - top and sum, base eco1, run 031
     - top and sum, reduced eco1, run 031
     - top and sum, base and reduced, release 1.1, run 022
   * - VDD
     - 1% + 2% = 3%
     - 0.648%
     - 1.834%, 2.482%
     - 1.834%, 2.482%
     - 1.827%, 2.475%
   * - VSS
     - 1% + 2% = 3%
     - 0.646%
     - 1.854%, 2.500%
     - 1.854%, 2.500%
     - 1.850%, 2.496%

The partition database is frozen, so its figure holds for every revision. All these figures are estimates, since
they take the SRAMs at 2 mW (``fakeregfile_64x64``) and 4 mW (``fakeram_256x64``) each, as the specification states,
and not from a characterized view.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - level
     - signal
     - supply
   * - ``deskew`` top
     - M1 to M7
     - M1 and M2 rails, M5 to M7 straps, M8 and M9 for power only
   * - ``tributary`` partitions
     - M1 to M5
     - M1 and M2 rails, M5 straps

The abstract obstructs M1 to M9 over the whole outline, so the chip may route nothing across the block on those
layers. Only its grid connects, to the M9 pins. In the base, the north strip (y = 173.016 to 192.240 um) holds top
routing and no cells. In the reduced revision that strip belongs to the chip.

Late change
-----------

The FEC decoder north of the block grows if the customer approves its stronger code. Until that is decided both
revisions ship, and the reduced revision gives up the north 10% of the outline to the decoder.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - reduced
   * - outline
     - 422.928 x 192.240 um
     - 422.928 x 173.016 um
   * - RTL and partition databases
     - as signed off
     - the same, frozen
   * - top placement and clock tree
     - as built
     - the base's, unchanged; the nets that the cut touches are rerouted and the ECO adds hold buffers
   * - west, east and south pins
     - as listed
     - the same coordinates
   * - north pins
     - y = 192.156 um
     - y = 172.932 um, same x, order and spacing
   * - supply pins
     - M9 pin shapes to y = 173.016 um
     - the same shapes
   * - pin comparison against the base
     -
     - passes, run 022 (``make check-pins``); the eco1 revisions against their release revisions and each other,
       run 031 (``make check-pins-eco1``)

The reduced revision signs off against the same limits as the base.

Firmware settings for the estimator
-----------------------------------

Two residuals are available, depending on the revision. The release 1.1 revisions (``deskew``,
``deskew_reduced``) have the phase slope only, and firmware must set the delays itself on a receiver's signal
(below). The eco1 revisions (``deskew_eco1``, ``deskew_reduced_eco1``) also have the tone's phase, which corrects the
model's 16-QAM signal. The same firmware runs on both revisions of an outline, since bit 3 of ``EST_CONTROL`` is not
stored and reads 0 in release 1.1: firmware can read ``EST_CONTROL`` back after setting the bit to tell them apart.

The sequence for the eco1 revisions, after reset and with ``ENABLE`` at 0 (``EST_CONTROL`` 0x4216):

#. Write ``DELAY_XQ``, ``DELAY_YI`` and ``DELAY_YQ`` from the receiver's own calibration of its ADC and board skews,
   so that every pair, (XI, XQ), (YI, YQ), (XI, YI) and (XQ, YQ), starts within half a symbol of alignment
   (``2^23 / TONE_CENTER`` samples, 1.13 samples or 36/32 at the reset ``TONE_CENTER``). The block cannot tell a
   start outside that range: a pair started 1.3 samples out settled one symbol off, and YQ can follow it there
   (run 024).
#. Write ``TONE_STEP`` 0x800000, so that every bin records the tone at ``T`` of 1, 2 and 3. ``DWELL`` and
   ``SPECTRUM_SHIFT`` may stay at reset or take 1024 and 11, which the model ran too.
#. Write ``EST_CONTROL`` 0x421F: ``ENABLE``, ``AUTO_DELAY``, ``AUTO_K`` and ``TONE_PHASE`` with the reset
   ``LOOP_SHIFT``, ``AVG_SHIFT`` and ``SETTLE``.

In the model's closed loop on the QAM signal at 15 dB (run 024) the delays settled in 20 to 85 sweeps (0.33 to 1.39
million cycles) in 39 of 40 runs, within 2/32 sample, with ``k`` within 21/1024. With a carrier offset every run settled, and
with a polarization rotation that mixes both fields evenly every run settled with ``k`` within 23/1024. The one miss ran out of updates at the firmware
settings. ``TONE_PHASE`` may be changed at any time: the processing that starts at the next bank swap takes it
(interface, Where requests meet).

The rest of this section is for release 1.1, or for the eco1 revisions with ``TONE_PHASE`` at 0.

The automatic skew loop does not correct a receiver's signal. On the model's dual-polarization 16-QAM signal (the
specification, Estimator accuracy) no closed-loop run settled, at the reset settings or at the settings of the
table below, at roll-off 0.1 or 0.3 (run 021). Its residuals read the ends of their range at almost every update
and the delays ran to 0 or 127, which is worse than no correction. The squares of independent I and Q streams are
coherent only in the clock tone's bin, and the phase slope over 64 bins is then noise. The bench gives the same
residuals and delays as the model on that signal.

Firmware should therefore write ``EST_CONTROL`` with ``AUTO_DELAY`` at 0 (0x4215 from the reset value 0x4217) and
write the four delays itself. ``AUTO_K`` can stay on. With the delays left at reset and skews of 0.6, 0.45 and 0.3
sample in the signal, ``k`` stayed within 29/1024 of its value in the model, against a need of 27, and with the
delays right within 21 (run 021). The block does not find the delays on such a signal. The averaged cross-spectra
that firmware can read at ``CROSS`` hold the clock tone's phase of each pair, from which the model's change in run
021 takes its residual, but no firmware loop on them was run.

The settings below are those of the model's tone-band signal, whose tributaries are one process at four phases.
There the loop does not settle at the reset ``DWELL`` of 512 tap samples. At two estimator taps per cycle the taps
decimate the squares by 6, which leaves 1/12 cycle per sample free of aliases, and at that dwell the 64 bins span
1/16, so the baseband content of the squares folds onto them (the specification, Sweeps and bins). The model's
open-loop residuals then read up to 127/32 sample at zero skew. With the settings below its closed loop on the
tone-band signal settled within 5/32 sample (run 002, the estimator loop in the reference model).

.. list-table::
   :header-rows: 1

   * - register
     - address
     - reset
     - write
   * - ``DWELL``
     - 0x0008
     - 512
     - 1024
   * - ``TONE_STEP``
     - 0x000A
     - 0x004000
     - 0x002000
   * - ``SPECTRUM_SHIFT``
     - 0x0006
     - 10
     - 11
   * - ``TONE_CENTER``
     - 0x0009
     - 0x714000
     - left at reset

``DWELL`` and ``TONE_STEP`` take effect at the next ``sweep_start``. In the model's run they were written right
after reset, before the first ``sweep_start`` at edge 19, with ``EST_CONTROL`` at its reset value. A sweep then
takes 32,768 cycles.

On the tone-band signal the coefficient ``k`` of each pair moves towards its value but scatters by about 80 (in
units of 1/1024), because every 1/32 sample of remaining skew moves it by about 20 there. Firmware can switch
``EST_CONTROL.AUTO_K`` off and, once ``SWEEP_COUNT`` has advanced, write ``K_X`` and ``K_Y`` itself.

Figures and their runs
----------------------

The figures below are those of the shipping eco1 revisions, from their sign-off runs and own checks in run 031,
beside those of release 1.1 (run 022). Against release 1.1 the eco1 tops read 4.4 ps (base) and 7.8 ps (reduced)
less setup at SS, and 2.0 and 3.0 ps more hold at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - base eco1
     - reduced eco1
     - base, release 1.1
     - reduced, release 1.1
   * - sign-off of the top
     - SIGNOFF PASS, also under ``--release``, run 031
     - SIGNOFF PASS, also under ``--release``, run 031
     - SIGNOFF PASS, also under ``--release``, run 022
     - SIGNOFF PASS, also under ``--release``, run 022
   * - setup at SS, top
     - +3.6 ps
     - +3.1 ps
     - +8.0 ps
     - +10.9 ps
   * - hold at FF, top
     - +10.1 ps
     - +11.2 ps
     - +8.1 ps
     - +8.2 ps
   * - port skew at SS, TT, FF, top (limit 47.05 ps)
     - 44.2, 43.6, 41.5 ps
     - 44.2, 43.7, 41.5 ps
     - 39.7, 40.1, 38.6 ps
     - 39.7, 40.1, 38.5 ps
   * - clock-pin slew at TT, top (limit 60 ps)
     - 54.7 ps
     - 55.4 ps
     - 54.8 ps
     - 54.8 ps
   * - flat timing of top and partitions, both modes
     - setup +3.6 ps at SS, hold +29.2 ps at SS and +6.9 ps at FF
     - setup +3.1 ps at SS, hold +29.2 ps at SS and +6.9 ps at FF
     - setup +5.2 ps at SS, hold +29.2 ps at SS and +6.9 ps at FF
     - setup +5.2 ps at SS, hold +29.2 ps at SS and +6.9 ps at FF
   * - DRC and LVS, top
     - pass
     - pass
     - pass
     - pass
   * - mean register latency at SS, TT, FF
     - 432.9, 341.3, 288.0 ps
     - 432.8, 341.3, 288.0 ps
     - 426.5, 336.2, 283.7 ps
     - 426.5, 336.1, 283.6 ps
   * - ``scan_en`` at SS in the delivered Liberty, rise
     - setup 515.7 ps, hold 307.9 ps
     - setup 518.6 ps, hold 304.9 ps
     - no check
     - no check
   * - partition
     - release 1.1's database: SIGNOFF PASS, also under ``--release``, setup +5.2 ps, hold +5.1 ps, run 022
     - the same database
     - the same database
     - the same database
   * - latency, pin to pin
     - 12 cycles on every tributary, lane and setting, ``make check-latency-eco1`` on the eco1 RTL
     - the same RTL
     - 12 cycles, ``make check-latency`` on the release RTL
     - the same RTL

Estimates and what was not run
------------------------------

The SRAMs have typical views only, read at every corner with a 10% derate. Every figure at SS and FF on a path into
or out of an SRAM is therefore an estimate, and so are the setup and hold figures above wherever such a path binds.
The port arcs of the block's Liberty start and end at port registers and do not pass through an SRAM. The IR drop
and power figures rest on the specification's SRAM power and are estimates too. The SRAM cells are empty in the
GDS, so no check has seen inside them.

Not run or not yet done:

- The Liberty models were not timed against the layout in a chip-level run. Their ``min_clock_tree_path`` and
  ``max_clock_tree_path`` arcs read 384.0 and 518.9 ps (rise, SS) in the base eco1 revision's views of run 031,
  383.9 and 518.8 ps in the reduced eco1 revision's, and 382.0 and 516.9 ps in release 1.1's base views as the
  build of run 029 wrote them. They were not compared with the routed tree. Take the clock latency from the mean
  register latency above.
- Liberty views with ``scan_en`` timed have been written and checked for both eco1 revisions, and delivered in
  their hand-off folders, which were built and checked (run 031). For release 1.1 only the base top's timed views
  have been written and checked (run 029: setup 518.4 ps and hold 305.9 ps on ``scan_en`` at SS), none of the
  reduced revision's, and neither release 1.1 folder has been built with them.
- The Liberty has no power data, and the abstract has no antenna data. Current density is not judged.
- The estimator settings rest on the reference model. The bench checks two automatic updates against the model bit
  for bit on each signal (``test=converge`` and ``make bench-qam``), but cannot run the 1.6 million cycles of the
  model's closed loop. No firmware loop that sets the delays on a receiver's signal was run.
