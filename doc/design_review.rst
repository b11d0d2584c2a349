Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and had only the requirements and the
plan. They worked concrete cases through it and reported the faults they could show. A second round of cases came
later from a reading of the plan and the requirements. Each row names the failing case, what was changed, and the
test or run that covers it. Bench runs are runs of ``tb/deskew_tb.sv`` with the vectors that ``model/`` writes from
``tests/cases/``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Input lane 11 at setting 0, and lanes 7 to 11 at 3 + 31/32, leave one beat after the others. Spending the spare
       cycle as well gave 14 cycles against 13.
     - serious
     - Branch filters take one cycle. Eleven register stages plus the window's offset give 12 cycles, counted for the
       worst sample.
     - Bench run ``test=delay``: impulses on lanes 0 and 11 at settings 0 and 127 on every tributary, figure
       ``latency_cycles``.
   * - R2
     - Back-to-back sweeps let new delays land in bins 0 and 1 of the next sweep, and at dwell 16 with 4 taps the banks
       swapped under the top's read.
     - serious
     - Banks swap only on ``sweep_start``. The next sweep starts 16 cycles after ``sweep_done``, once any automatic
       write has passed stage 8. ``DWELL`` is at least ``48 T`` so that processing (at most 2,900 cycles) ends within
       the shortest sweep, and a shorter dwell is rejected.
     - Bench run ``test=estimator`` at ``DWELL_MIN`` with an update every second sweep, ``test=link`` for the rejected
       dwell values.
   * - R3
     - A pair at 179 degrees rising 0.1 degree a bin wraps at bin 11, and the fit returned -4.7 degrees a bin.
     - serious
     - The slope is the mean of the differential phases of ``C[b] * conj(C[b-1])``.
     - Bench run ``test=phase180``.
   * - R4
     - Averages read-modify-written from power-up contents read X, and gate-level runs from different starts
       disagreed.
     - serious
     - A ``replace`` flag per SRAM makes the first sweep write, and a ``written`` flag returns 0 to firmware until then.
     - Bench run ``test=estimator`` (reads before and after the first processing), signoff gatesim.
   * - R5
     - With XI at setting 0 a tributary lagging XI needed a negative setting.
     - minor
     - Every setting resets to 2 + 0/32 and is clamped to 0 .. 127.
     - Bench run ``test=converge``: XQ lagging XI and YI leading, two updates pulling both in.
   * - R6
     - A 64-bit value read as two words could tear across a bank swap or an update.
     - minor
     - The ``LO`` read captures the high half in a holding register that the ``HI`` read returns.
     - Bench run ``test=link``: ``LO`` and ``HI`` reads with a swap and an update between them.
   * - R7
     - Partitions left reset one edge after the top, so the first beat and a ``sweep_start`` were lost.
     - serious
     - Every control register of both levels takes reset from a third stage. Samples are taken from edge 3 and
       requests from edge 4.
     - Bench run ``test=reset``: reset in mid-traffic at the minimum length, beats and a request in the first accepted
       cycles.
   * - R8
     - M9 supply pins would be 15 um shorter in the reduced revision.
     - serious
     - M9 pin shapes cover only the south 90% in both revisions.
     - The pin comparison of the reduced revision against the base (``make check-pins``), whose 923 pins include the
       two supply pins. It passes in release 1.1 (``runs/022-release-1.1.rst``) and was seen to fail on a copy with
       one west pin moved 48 nm (``runs/013-pin-comparison.rst``).
   * - R9
     - The drop along the partition's M5 between the top's M6 landings was counted at neither level.
     - serious
     - The top's M6 pitch and offset over the partitions are fixed with the partition floorplan, and the partition's
       IR run is fed only at those crossings.
     - signoff ir at the partition, fed at those crossings (``signoff/tributary.power.toml``): 0.648% VDD and
       0.646% VSS, within the 1% share (``runs/012-routed-buffer-eco.rst``). Release 1.1's partition came out the
       same. The summed drop (``make check-ir-sum``) is 2.475% VDD and 2.496% VSS against 3% on both revisions
       in release 1.1 (``runs/022-release-1.1.rst``). The first partition run had read 1.135% and 1.184%
       (``runs/008-tributary-signoff.rst``), and the M5 straps were then made twice as dense
       (``runs/010-top-clock-regions.rst``).
   * - R10
     - A reset register behind a clock gate is not cleared unless it is written.
     - minor
     - Reset is ORed into the enable of every clock gate in front of reset registers.
     - The four-state run after reset (``make check-four-state``) passes.
   * - R11
     - Mirroring keeps x, so ``partner_out[i]`` faced ``partner_out[i]`` and each exchange wire ran about 70 um.
     - minor
     - ``partner_out[i]`` and ``partner_in[i]`` are interleaved on the edge.
     - The floorplan check of pin order, and the target check on the routed partition (0 of 96 bits misplaced).
   * - R12
     - The outline's centre lies over ``u_yq``, so a centred ``clk`` pin lands over a partition.
     - minor
     - ``clk`` sits on the south edge below the vertical channel.
     - The floorplan check of pin sides and positions.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - The top finishes processing sweep N a third of the way into sweep N+1 and writes the new delay then. Bins 0 to
       18 of N+1 use the old delay and the rest the new one, and the phase step reads as several samples of false
       skew. A firmware delay write does the same.
     - serious
     - Automatic delays are written only at ``E_d + 1``, between sweeps, and the sweep recorded meanwhile is stale and
       not processed. A firmware delay write makes the sweep in flight stale.
     - Bench runs ``test=estimator`` and ``test=link`` (firmware delay write in mid-sweep and against a pending
       update).
   * - N2
     - In the reduced revision the new north edge meets the tops of ``u_xi`` and ``u_yi``, so north pins above them
       have no top rows under them and the link logic has nowhere to go.
     - serious
     - The link, register file and reset stages sit at the north end of the east column, south of the strip, with
       every north pin above them. The strip holds no cells.
     - ``make check-targets-deskew`` on the top's final database: no cell in the north strip and none of the 69
       north pins west of the east column (``runs/010-top-clock-regions.rst``). The strip has no rows, and the SRAM
       stack stands 40 um south of it. A first attempt had failed (``runs/006-north-strip.rst``).
   * - N3
     - Averages still hold spectra from before the last correction, so the loop overshoots to the end of the range.
     - serious
     - A correction is made only after ``SETTLE`` processed sweeps at one setting, and the averages restart through
       the ``replace`` flag at every update and every firmware delay write.
     - Bench runs ``test=estimator`` (``SETTLE`` 1 and 3) and ``test=converge``, and the model's loop record
       (``runs/002-estimator-loop.rst``). The loop settles only at ``DWELL`` 1024 there.

Functional ECO eco1
-------------------

The change of ``EST_CONTROL.TONE_PHASE`` (specification, Functional ECO eco1) was reviewed by a reviewer who had no
part in it and had the requirements, the specification and the patch. Bench cases were run on the patched RTL
against the model at revision eco1, and a static timing run of the eco1 netlist at SS without wires.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A word setting ``TONE_PHASE`` taken exactly at ``E_s``: the model gave that processing the new value and read
       ``RESIDUAL_0`` 0x12, the RTL kept the old value and read 0. ``EST_CONTROL`` takes a word one edge after the
       link, and the processing takes the field at the swap.
     - moderate
     - The specification and the interface name the edge (a word at or before ``E_s - 1`` counts for that
       processing, one at ``E_s`` for the next), and the model takes the field as the RTL does.
     - Bench run ``test=tone_control``: words at ``E_s - 1``, ``E_s`` and ``E_s + 1``. It fails on RTL that takes the
       field a cycle late or early, and with the model's old edge.
   * - E2
     - The new logic is deeper than any release path: in the eco1 netlist at SS without wires the ring's adder has
       +18.9 ps and the shift count +41.9 ps, against +21.5 ps for the release netlist's worst path, and the top
       lost 24 to 66 ps per path between synthesis and sign-off in release 1.1.
     - moderate
     - In the ECO's first pass the base revision missed by 3.2 ps at SS on two of the adder's endpoints, and the
       reduced revision met by 1.7 ps (run 026). The patch now keeps each sum in halves of 19 bits with the carry
       between them, adds the last carry in a read register, turns the ring on its own copy of the write enable,
       and takes the shift count over two stages, with ``u`` loaded at ``norm_valid[4]`` in tone passes
       (specification, Functional ECO eco1). The values are unchanged bit for bit. Without wires the new registers'
       worst setup at SS is now +124.3 ps (``make eco1-unwired``).
     - Bench runs of every case on the patched RTL against the model, unchanged (15 of 15), and the ECO's second
       pass (run 027).
   * - E3
     - The eco1 section gave no physical plan: 464 new flops, about 2,600 more synthesized cells, in an east column
       whose bands are 50 to 57% used, on clock leaves of at most 21 sinks and 8 scan chains of about 440 flops.
     - moderate
     - The specification's section The ECO on the routed tops: where the cells go, how they are spread, the leaf and
       chain rules and the paths to watch.
     - ``make check-targets``, ``check-scan-shift`` and the sign-off's ``clocks`` on both eco1 revisions.
   * - E4
     - "The processing keeps its length in both modes" is false: a saturated residual division ends 18 cycles
       early, so at ``TONE_CENTER`` 0x10000 mode 1 took 2,652 to 2,688 cycles against 2,688 in mode 0.
     - minor
     - The specification says that saturated divisions shorten a processing in either mode, by up to 72 cycles,
       within the 2,900.
     - Documentation. The model bounds the processing at 2,900 cycles, so the bench does not see its end.
   * - E5
     - ``TONE_CENTER`` written during the residual divisions: each division takes the register when it starts, so
       one processing's pairs can use two values. The interface had no row for it, nor for ``TONE_STEP`` in mode 0.
     - minor
     - A row of Where requests meet: either value, the order is free.
     - Documentation. The model marks the state uncertain there, so no read depends on it.
