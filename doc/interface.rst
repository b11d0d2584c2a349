Psammite-Deskew interface
=========================

This document gives what is seen at the ports of ``deskew`` and of its ``tributary`` partitions, and the register
map behind the configuration link. The function, the numbers and the timing of the estimator are in the
specification, which also lists where release 1.1 differs from the eco1 revisions (Functional ECO eco1, Release 1.1).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - south
     - core clock, below the vertical channel
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous reset, active low
   * - ``sample_in_xi``, ``_xq``, ``_yi``, ``_yq``
     - in
     - 96 each
     - west
     - 12 samples per tributary, lane 0 in bits 7:0 and earliest
   * - ``sample_in_valid``
     - in
     - 1
     - west
     - one valid for all four tributaries
   * - ``sample_out_xi``, ``_xq``, ``_yi``, ``_yq``
     - out
     - 96 each
     - east
     - corrected samples, same lane order
   * - ``sample_out_valid``
     - out
     - 1
     - east
     - ``sample_in_valid`` delayed by 11 stages
   * - ``cfg_req_valid``, ``cfg_req_data``
     - in
     - 1, 32
     - north
     - request words
   * - ``cfg_req_ready``
     - out
     - 1
     - north
     - the link takes a word at an edge where valid and ready are both 1
   * - ``cfg_rsp_valid``, ``cfg_rsp_data``
     - out
     - 1, 32
     - north
     - response words
   * - ``cfg_rsp_ready``
     - in
     - 1
     - north
     - the receiver takes a response word at an edge where valid and ready are both 1
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40 each
     - south
     - bits ``8 t + c`` are chain ``c`` of partition ``t`` (XI, XQ, YI, YQ), bits 39:32 the top's chains

Every port is registered right beside its pin. The sample path has no stall and no ready: every valid beat is taken.

Configuration link
------------------

Firmware sends packets on the request channel, one 32-bit word per beat, and the block answers every read with one
word on the response channel, in order. Writes get no response.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
     - values
   * - 31:28
     - ``OPCODE``
     - 1 = write, 2 = read
   * - 27:16
     - reserved
     - must be 0
   * - 15:0
     - ``ADDRESS``
     - word address

A write packet is a header followed by one data word. A read packet is a header alone.

- A header with another opcode or a reserved bit set is malformed. The word is dropped, ``ERROR.PACKET`` is set and
  no response is sent. The next word is taken as a header.
- A read of an unmapped address returns 0 and sets ``ERROR.ADDRESS``. A write to an unmapped address is ignored and
  sets ``ERROR.ADDRESS``. This includes an unmapped offset of a partition window, which sets ``ERROR.ADDRESS``, not
  ``READ_ONLY``.
- A write to a read-only register is ignored and sets ``ERROR.READ_ONLY``.
- A write of a value outside a register's accepted range is ignored and sets ``ERROR.VALUE``.
- At most one read is outstanding. ``cfg_req_ready`` is 0 from the edge at which a read header is taken until the
  edge at which its response is taken. The response stays on ``cfg_rsp_data`` with ``cfg_rsp_valid`` at 1 until
  ``cfg_rsp_ready`` takes it, so backpressure on the response channel holds the request channel.
- ``cfg_req_ready`` is also 0 while a firmware write waits behind an automatic update, for at most two cycles.
- ``cfg_req_ready`` is 0 in reset, from the third edge after the first edge at which ``rst_n`` is sampled low, and
  rises after edge 3 of the specification's reset numbering.

``cfg_req_ready`` is 1 at every other edge.

Read latency counts from the edge at which the link takes the read header to the edge from which ``cfg_rsp_valid``
is 1.

.. list-table:: Read latency
   :header-rows: 1

   * - read
     - cycles without a wait
     - at most, with every wait
   * - the top's own registers, every ``HI`` word, an unmapped address
     - 2
     - 2
   * - ``DELAY_*``, ``K_*`` and the other words of a partition window
     - 7
     - 11
   * - ``AUTO`` ``LO``
     - 5
     - 7
   * - ``CROSS`` ``LO``
     - 5
     - 15

A read of ``DELAY_*``, ``K_*`` or a partition window goes through the partitions' register ports. It waits while the
top writes to the partitions and for two cycles after the last of those writes, so that it never overtakes a write.
The longest such wait, 4 cycles, comes when the data word of a firmware write to the partitions is taken at
``E_d - 2``, the read header at ``E_d - 1``, and the automatic writes follow at ``E_d + 1`` and ``E_d + 2``. During a
processing the read also gives way for one cycle to an estimator read of the same partition, so ``DELAY_*`` and
``K_*`` reads can wait behind the estimator as window reads do. A processing never spans the automatic writes, so
the waits come to 4 cycles at most. A read of an average waits during a processing for a cycle that the estimator
leaves free on its SRAM, at most 2 cycles for ``AUTO`` and 10 for ``CROSS``.

64-bit values
~~~~~~~~~~~~~

A 64-bit value (a bin, a moment, an average) has a low word at an even address (``LO``) and a high word at the next
one (``HI``). Reading a ``LO`` word returns bits 31:0 and captures bits 63:32 of the same value, taken in the same
cycle, in one holding register. Reading any ``HI`` address returns the holding register. So a ``LO`` read followed by
a ``HI`` read always gives two halves of one value, even when a bank swap or an estimator update falls between them.
The holding register resets to 0.

Register map
------------

Registers are 32 bits wide. Unused bits read 0 and are ignored on write. Signed fields are sign-extended on read.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``BLOCK_ID``
     - RO
     - 0xD35C0001
     - fixed value
   * - 0x0001
     - ``BUILD``
     - RO
     - see fields
     - [3:0] ``ESTIMATOR_TAPS``, [15:4] ``DWELL_MIN`` (48 ``T``)
   * - 0x0002
     - ``ERROR``
     - RW1C
     - 0
     - [0] ``PACKET``, [1] ``ADDRESS``, [2] ``READ_ONLY``, [3] ``VALUE``. Writing 1 clears a bit
   * - 0x0003
     - ``EST_CONTROL``
     - RW
     - 0x00004217
     - [0] ``ENABLE``, [1] ``AUTO_DELAY``, [2] ``AUTO_K``, [3] ``TONE_PHASE`` (eco1 revisions only; not stored
       in release 1.1, where it reads 0), [6:4] ``LOOP_SHIFT``, [10:8] ``AVG_SHIFT``, [15:12] ``SETTLE`` (1 to 15;
       0 is rejected)
   * - 0x0004
     - ``EST_STATUS``
     - RO
     - 0
     - [0] ``RUNNING`` (a sweep started by the sequencer is recorded; 0 from the write of ``ENABLE`` 0, while the
       partitions finish that sweep), [1] ``PROCESSING``, [2] ``UPDATE_PENDING``, [3] ``AVERAGES_VALID``,
       [7:4] ``RUN_COUNT`` (stops at 15), [31:16] ``SWEEP_COUNT`` (completed sweeps, stale ones too, dropped ones not)
   * - 0x0005
     - ``UPDATE_COUNT``
     - RO
     - 0
     - [31:0] automatic delay updates written, wraps
   * - 0x0006
     - ``SPECTRUM_SHIFT``
     - RW
     - 10
     - [4:0]
   * - 0x0008
     - ``DWELL``
     - RW
     - 512
     - [10:0] tap samples per bin, a multiple of ``T`` from ``DWELL_MIN`` to 1024
   * - 0x0009
     - ``TONE_CENTER``
     - RW
     - 0x714000
     - [23:0] bin 32 frequency, 2^-24 cycles per sample (5.64 GHz at 12.75 GS/s)
   * - 0x000A
     - ``TONE_STEP``
     - RW
     - 0x004000
     - [23:0] bin spacing, 2^-24 cycles per sample, not 0
   * - 0x000B
     - ``MOMENT_LOG2``
     - RW
     - 12
     - [4:0] moment window, 2^n valid beats, 4 to 16
   * - 0x0010 to 0x0013
     - ``DELAY_XI`` to ``DELAY_YQ``
     - RW
     - 64
     - [6:0] delay setting ``s``
   * - 0x0014, 0x0015
     - ``K_X``, ``K_Y``
     - RW
     - 0
     - [9:0] signed ``k``, written to both partitions of the pair
   * - 0x0016, 0x0017
     - ``K_EST_X``, ``K_EST_Y``
     - RO
     - 0
     - [9:0] signed ``k`` estimated from the last processed sweep
   * - 0x0018, 0x0019
     - ``IMBALANCE_X``, ``IMBALANCE_Y``
     - RO
     - 0
     - [15:0] signed, (own_I - own_Q) / (own_I + own_Q) in units of 2^-15
   * - 0x001C to 0x001F
     - ``RESIDUAL_0`` to ``RESIDUAL_3``
     - RO
     - 0
     - [7:0] signed residual delay of pair 0 to 3, 1/32 sample
   * - 0x0100 + 0x100 ``t``
     - partition window ``t``
     - RO
     -
     - ``t`` = 0 XI, 1 XQ, 2 YI, 3 YQ. Table below
   * - 0x1000 + 2 ``a``, + 1
     - ``AUTO[a]`` ``LO``, ``HI``
     - RO
     - reads 0 until written
     - averaged auto-spectrum, ``a = 64 t + b``
   * - 0x1200 + 2 ``a``, + 1
     - ``CROSS[a]`` ``LO``, ``HI``
     - RO
     - reads 0 until written
     - averaged cross-spectrum ``{im, re}``, ``a = 64 p + b``

``DELAY_*`` and ``K_*`` read back from the partitions. ``DWELL``, ``TONE_CENTER``, ``TONE_STEP`` and ``MOMENT_LOG2``
are written to all four partitions at once and read back from the top's copy. They take effect at the next
``sweep_start``. A data word taken at or before ``E_s - 2`` counts for the sweep that starts at ``E_s``, and one
taken later for the next. Fields of ``EST_CONTROL`` take effect at once, with two exceptions. Each processing takes
``TONE_PHASE`` when it starts (specification, Functional ECO eco1) and ``AUTO_K`` when it ends (specification,
Automatic updates).

.. list-table:: Partition window (offset from 0x0100 + 0x100 ``t``)
   :header-rows: 1

   * - offset
     - name
     - fields
   * - 0x00
     - ``DELAY``
     - [6:0]
   * - 0x01
     - ``K``
     - [9:0] signed
   * - 0x02 to 0x05
     - ``DWELL``, ``TONE_CENTER``, ``TONE_STEP``, ``MOMENT_LOG2``
     - the partition's copies
   * - 0x06
     - ``STATUS``
     - [0] ``RECORDING``, [1] ``CURRENT_BANK``, [2] ``PREVIOUS_VALID``, [13:8] bin being recorded.
       ``CURRENT_BANK`` resets to 0.
   * - 0x10, 0x11
     - ``MOMENT_OWN`` ``LO``, ``HI``
     - signed 64-bit, previous sweep
   * - 0x12, 0x13
     - ``MOMENT_CROSS`` ``LO``, ``HI``
     - signed 64-bit, previous sweep
   * - 0x80 + 2 ``b``, + 1
     - ``BIN[b]`` ``LO``, ``HI``
     - ``re`` and ``im`` of bin ``b`` in the previous bank, 0 while that bank is not valid

Other offsets in a window are unmapped. Every partition window is read-only.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - firmware write of ``DELAY_*`` and a pending automatic update
     - A write whose data word is taken at or before ``E_d`` drops the pending update, so only the firmware value is
       written. A write taken after ``E_d`` is forwarded after the automatic write, so the firmware value stands.
       Either way the sweep in flight (or the next one) is stale and averaging restarts.
   * - firmware write of ``DELAY_*`` during a processing, or between its sweep's ``sweep_done`` and its start
     - The processing ends without counting in ``RUN_COUNT``, without clearing ``replace`` and without an update.
       Its residuals and ``k`` stand (specification, Automatic updates).
   * - firmware write of ``K_*`` and an automatic ``k`` update
     - Both are written, in the order they reach the partitions. If they meet in one cycle the automatic write goes
       first. A processing that ends with ``AUTO_K`` at 1 writes ``k`` at the next ``E_d + 2``, even if ``AUTO_K`` is
       cleared in between, and so overwrites a firmware value written before then.
   * - firmware write forwarded at ``E_d + 1`` or ``E_d + 2``
     - A firmware write is forwarded at ``A + 1``, the edge after its data word is taken at ``A``. One that meets the
       automatic writes waits until they are done (at most two cycles), and ``cfg_req_ready`` is 0 meanwhile. Its
       setting then applies one or two beats later than ``A + 3``.
   * - firmware read of ``AUTO`` or ``CROSS`` during processing
     - Served in a cycle that the estimator leaves free. It returns the word either before or after this sweep's
       update of it (the order is free), and both halves belong to one word.
   * - firmware read of a partition window, ``DELAY_*`` or ``K_*`` and the estimator's reads
     - The estimator's access goes first, and the firmware read follows in a free cycle (Configuration link).
   * - ``LO`` and ``HI`` reads with a bank swap or an update between them
     - The ``HI`` read returns the holding register, so both halves belong to the value of the ``LO`` read.
   * - ``ENABLE`` written to 0 during a sweep or its processing
     - No further ``sweep_start``, and the sweep being recorded is dropped (specification, Sweep sequencer). The
       processing stops and its results are not kept, and a pending update and a pending automatic ``k`` write are
       dropped. The averages keep the words that the processing has already written. A sweep that had completed
       before the write is not processed after ``ENABLE`` rises again.
   * - ``TONE_PHASE`` written during a sweep (eco1)
     - The recording does not depend on it. The processing that starts at the next bank swap takes the new value if
       the data word is taken at or before ``E_s - 1``, and keeps the old one if it is taken at ``E_s``.
   * - ``TONE_PHASE`` written during a processing (eco1)
     - That processing keeps the value it took when it started; the next processing takes the new value.
   * - ``TONE_PHASE`` written with an update pending (eco1)
     - The pending update, computed with the old value, is written at ``E_d + 1``. The averages, ``replace`` and
       ``RUN_COUNT`` are kept.
   * - ``SPECTRUM_SHIFT`` or ``AVG_SHIFT`` written during a processing
     - The processing takes the register as it goes. Each average may use either value, and the cross averages of
       the bin being read may mix the two. The order is free.
   * - ``TONE_STEP`` (field at 0) or ``TONE_CENTER`` (field at 1, eco1) written during the residual divisions
     - Each division takes the register when it starts, so one processing's residuals may use either value. The
       order is free.
   * - request during reset
     - Not taken, since ``cfg_req_ready`` is 0. Request words taken at the two edges after the first edge at which
       ``rst_n`` is sampled low are lost, and the link takes none at the third. A read header taken at that first
       edge may or may not be answered.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge (R0)
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - south
     - clock and the second-stage reset from the top
   * - ``samples_in``, ``samples_in_valid``
     - in
     - 96, 1
     - west
     - from the top's input register
   * - ``samples_out``, ``samples_out_valid``
     - out
     - 96, 1
     - east
     - to the top's output register
   * - ``partner_out``, ``partner_in``
     - out, in
     - 96, 96
     - south
     - corrected samples to and from the partner, bit ``i`` of each side by side
   * - ``csr_write``, ``csr_waddr``, ``csr_wdata``
     - in
     - 1, 8, 32
     - east
     - register write
   * - ``csr_read``, ``csr_raddr``
     - in
     - 1, 8
     - east
     - register read
   * - ``csr_rdata``
     - out
     - 64
     - east
     - read data, three cycles after the read
   * - ``sweep_start``, ``sweep_done``
     - in, out
     - 1, 1
     - east
     - sweep control
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - east
     - scan

A write present at the ports in cycle ``c`` is in the target register from cycle ``c + 2``. A read present in cycle
``c`` has its data on ``csr_rdata`` in cycle ``c + 3``. A read and a write can come in the same cycle. Reads return
64-bit items, so a bin or a moment is read in one access:

.. list-table:: Partition csr addresses
   :header-rows: 1

   * - address
     - write
     - read (64 bits)
   * - 0x00
     - ``DELAY`` [6:0]
     - ``DELAY``
   * - 0x01
     - ``K`` [9:0]
     - ``K``, sign-extended
   * - 0x02 to 0x05
     - ``DWELL``, ``TONE_CENTER``, ``TONE_STEP``, ``MOMENT_LOG2``
     - the same
   * - 0x06
     -
     - ``STATUS``
   * - 0x08, 0x09
     -
     - ``MOMENT_OWN``, ``MOMENT_CROSS``
   * - 0x40 + ``b``
     -
     - ``BIN[b]`` of the previous bank, ``{im, re}``

Other read addresses return 0, and writes elsewhere are ignored. The top checks ranges before it forwards a write.
