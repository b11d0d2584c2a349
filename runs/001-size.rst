First synthesis and the estimator taps
======================================

``tributary`` was synthesized at ``ESTIMATOR_TAPS`` of 1, 2 and 4 with the flow's synthesis recipe (ASAP7 at SS,
Booth multipliers, Kogge-Stone adders, the delay-oriented ABC script at 941 ps), and ``deskew`` with the partitions
as black boxes.

.. list-table::
   :header-rows: 1

   * - level
     - ``T``
     - cells
     - flip-flops
     - register-to-register slack before placement (SS, ideal clock)
   * - tributary
     - 1
     - 41,899
     - 3,150
     - +124 ps
   * - tributary
     - 2
     - 46,426
     - 3,270
     - +160 ps
   * - tributary
     - 4
     - 50,354
     - 3,505
     - +115 ps
   * - deskew (own logic)
     - 2
     - 27,755
     - 3,469
     - +67 ps

At ``T = 2`` the partition splits into the Farrow filter (about 29,800 cells), the orthogonalizer (6,900), the tone
estimator (6,000), the moments (2,600) and the register block (1,200). The 36 Horner multipliers dominate, and the
taps move the count by only 8,500 cells over the whole range. An area-oriented ABC script gave 38,611 cells but
missed timing by 2.2 ns, so it is not an option at this clock.

The requirements estimate 26,000 cells per partition and 12,000 in the top. The specification's locked ``cells``
settings, 52,000 and 24,000, are twice that estimate and set the size check's bar (synthesized cells at most 1.5
times the setting); they are not a cell plan. No tap count comes near the estimate, and ``T = 2`` keeps the count
inside the size check's bar at both levels. ``T = 1`` also leaves only 48 tap samples per bin at the shortest
dwell, too few for 64 bins. ``ESTIMATOR_TAPS = 2``, the planned value, is kept.

The top is 2.3 times its estimate. The spectral estimator takes about 18,400 cells (two CORDIC units of 2,500 and
2,300, the divider 1,400, two 16 x 16 multipliers and the 32-bit averaging datapaths), the csr master 1,700, the link
1,100 and each port register column 771. No function was cut.
