Mutants and coverage
====================

``signoff run signoff/deskew.toml --only mutants,coverage -j 4`` on the RTL of commit 74595c5 passed both checks in
about 8 minutes, with six survivors. Each got a test where the ports can show it.

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - test added
     - result
   * - 0
     - ``sweep_sequencer.sv``: bit 0 of the ``RUN_COUNT`` restart stuck at 0
     - ``test=estimator``: ``SETTLE`` 3, ``EST_STATUS`` read after each of three processings
     - caught (``RUN_COUNT`` read 0 where 1 was expected)
   * - 1
     - ``csr_master.sv``: a firmware write never waits behind an automatic write
     - ``test=estimator``: a ``K_Y`` write taken at ``E_d`` and a ``DELAY_YQ`` write taken at ``E_d + 1``
     - caught (output beat differs at the write's apply time)
   * - 6
     - ``farrow_filter.sv``: bit 4 of the 683 scaling sum inverted, one lane
     - none
     - not visible: the bit is on the final ``+ 2048`` adder's input below bit 11, and all 32,768 values of ``h0``
       give the same result
   * - 20
     - ``sram_2p_64x64.sv``: the bin RAM's read enable stuck at 1
     - none
     - not visible: only the RAM's output register changes while idle, and nothing reads it then
   * - 100
     - ``sweep_sequencer.sv``: ``ENABLE`` falling does not drop a pending ``k`` write
     - ``test=k_loop``: ``ENABLE`` cleared and set again with a ``k`` write pending
     - caught
   * - 105
     - ``moment_accumulator.sv``: a window-valid stage stuck at 1
     - none
     - not visible: the stage's data are zero whenever the valid is, so the accumulator adds zero

After the new tests the default draw caught 28 of 30 over all modules and 19 of 20 in control logic, and a second
draw (``--seed 2``) caught 29 of 30 and 18 of 20. Both pass the bars. The second draw left three survivors without a
better test yet: ``running`` in ``sweep_sequencer.sv`` losing its reset, ``start_now`` stuck at 1 in the processing
start, and ``start_3`` in ``moment_accumulator.sv`` losing its reset.

Coverage of lines and branches passed its 90% bar on the same run.
