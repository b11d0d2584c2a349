032: the power-average fault and the reads that show it
=======================================================

Runs of 2026-12-29 on the RTL of ``8cf7f1d`` with the change of ``49c3dc4`` (no RTL file changed), in a build
folder of the project's own and in a copy of the project with the fault applied. Each ``signoff run`` below names
its configuration and ``--only`` groups.

The fault
---------

``tests/faults/power_average_read.patch`` changes one line of ``rtl/spectral_estimator.sv`` (line 611): the
auto-spectrum memory is read where a product of any kind but the power is issued, not where a power is issued.
The power's own write at stage 4 keeps its priority, so every power average is still written; its old value at
stage 3 is ``auto_capture``, which then holds the last read made for another kind. By the schedule in the RTL:

- the power of partition 1 (issued at slot 13) follows the cross products of pair 1 at slots 10 and 11, which read
  address ``{1, b}``, that power's own address;
- the powers of partitions 2 and 3 (slots 2 and 5, bin ``b - 1``) follow the differential products of pairs 2 and
  3 at slots 0 and 1 and at 3 and 4, which read ``{2, b - 1}`` and ``{3, b - 1}``;
- the power of partition 0 (slot 12) also follows the reads at slots 10 and 11, and takes partition 1's average as
  its own old value.

So only partition 0's power average is wrong, and only after a processing with ``replace`` clear and an
``AVG_SHIFT`` other than 0 (with ``replace`` set, or a shift of 0, the old value does not count). Nothing in the
estimator reads the power averages: they reach the ports only by a firmware read of ``A_AUTO``.

The reads
---------

The ``estimator`` case now reads bin 32 of every tributary's power average after each automatic update (model,
``_update_reads``), beside pair 0's cross average; its last update follows two processings with ``replace`` clear
at ``AVG_SHIFT`` 2. The case runs 35,600 cycles, so that the added reads end inside its stimulus: 102 reads, 3,188
bits checked. Sign-off's ``faults`` check plants the patch in a copy of the project, in ``signoff/deskew.toml``
and, rebuilt by ``make eco1-rtl``, in ``signoff/deskew_eco1.toml``, and wants the estimator run to fail.

.. list-table:: Runs
   :header-rows: 1

   * - run
     - on
     - result
   * - ``deskew`` ``--only lock,design,bench``
     - the RTL as it stands
     - PASS, 12 of 12 bench items
   * - ``deskew`` ``--only design,bench``
     - the copy with the fault
     - ``bench`` fails on ``run/test=estimator``: ``READ 0x1040`` (partition 0, bin 32) taken at cycle 34590
       reads ``0x00fa4eb7``, expected ``0x0103f7aa``
   * - ``deskew`` ``--only design,bench``
     - the copy with the fault, on the case as it was at ``b6e3583`` (partition 1's average alone)
     - PASS: the fault is not seen
   * - ``deskew`` ``--only design,bench``
     - the copy with the fault, on the case reading partitions 1, 2 and 3 alone (a copy of the model, not
       committed)
     - PASS: the fault is not seen in those three averages
   * - ``deskew`` ``--only faults``
     - the project
     - PASS, 42 s: ``power_average_read`` caught by ``bench:run/test=estimator``, at the same read
   * - ``deskew_eco1`` ``--only design,bench``
     - the eco1 RTL and bench
     - PASS, 15 of 15 bench items
   * - ``deskew_eco1`` ``--only faults``
     - the project
     - PASS, 46 s, caught at the same read
   * - ``make check-taps``
     - the eco1 bench at four taps
     - PASS, 15 of 15 cases
   * - ``make ci``
     - the project, a build folder of its own
     - exit 0 in 15 min 59 s; ``faults`` 31 s; ``mutants`` and ``coverage`` pass, with survivors 6, 20 and 105 as
       its notes list them

The bench stops at its first failure, so on the faulty copy the reads after ``READ 0x1040`` were not compared.
