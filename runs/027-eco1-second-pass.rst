027: the eco1 ECO's second pass, with the tone ring split
=========================================================

The second pass of the eco1 ECO on both release 1.1 tops, after review E2's change of the patch, in the build of run
026 (every stage of release 1.1 up to date by its content). Both makes ran side by side at 7 threads:
``make THREADS=7 deskew_eco1`` in the chain's slot and ``make CHAIN= THREADS=7 deskew_reduced_eco1`` beside it, with
make's ``-o`` on the release stages of the partition, the base and the reduced revision, whose stamps had changed with
``flow/eco.tcl`` (the changes below take effect only with ``HELD_CELLS``, which only the eco1 revisions set; a rerun of
the partition's routed ECO with the first of them gave a database of the same md5 as release 1.1's). The stages from
the logic to the detailed route ran with the flow and patch of ``c17bea8``, and the stages from the routed ECO on
at ``24b81fd``.

The patch
---------

Review E2 found the ring's 38-bit adder and the shift count of the tone sums deeper than any release path, and in run
026 the base revision missed setup by 3.2 ps on two of the adder's endpoints. The patch now:

- keeps each tone sum in two halves of 19 bits and the carry between them, so that a write adds the low halves and
  the high halves side by side, the high half with the carry that the pair's previous write left;
- reads a pass's sum at ``norm_valid[1]`` into a register that adds the last carry (``tone_read_re``,
  ``tone_read_im``), takes ``n[5:4]`` in the next cycle and ``n[3:0]`` with the shifted sum in the one after, and
  loads ``u`` with ``v`` at ``norm_valid[4]``;
- turns the ring on its own copy of the SRAM's write enable (``tone_write``, without its reset, so that synthesis
  keeps it apart): in a first try of this pass the ring's 320 enables hung on the release's ``cross_write`` flop,
  whose wires the ECO keeps, and its net had a slew of 364 ps and -32.3 ps of setup at global route.

The values are unchanged bit for bit. 16 registers are new (548 flops); with the merged bit of run 026 and
``est_control[3]`` the ECO adds 550 flops. The frozen script synthesizes the patched top to 31,461 cells.

.. list-table:: The eco1 netlist at SS without wires (``make eco1-unwired``)
   :header-rows: 1

   * - registers
     - worst setup
   * - ``tone_read_*``, the read register
     - +124.3 ps
   * - ``tone_low_*``, ``tone_carry_*``, ``tone_high_*``, the ring
     - +172.6, +173.9, +241.0 ps
   * - ``tone_shift``
     - +421.7 ps
   * - the netlist's worst path (``u_estimator.weighted[26]``, not new)
     - +43.7 ps
   * - run 026's patch: the ring's adder, the shift count
     - +18.9, +41.9 ps

Tests on the new patch: ``signoff run signoff/deskew_eco1.toml --only lock,design,bench`` passed 15 of 15;
``--only mutants,coverage -j 1`` passed, with 27 of 30 mutants caught (bar 85%), 19 of 20 in control logic, one more
proved to change no output, 99.72% of lines (1,407 of 1,411) and 99.15% of branches (582 of 587). The survivors 6,
20 and 107 are run 005's survivors 6, 20 and 105 in frozen code. Survivor 22 is new: ``start`` stuck at 0 as the
priority of the clear over the write of ring position 0's low real half. It changes that register only in a cycle
with both ``start`` and ``tone_write``, and there is none: the ring's writes are a processing's own, which ends
within 2,900 cycles, and a processing starts only at a sweep's start after a completed sweep, at least 3,072 cycles
after the previous start (specification, Processing). The mutant is taken as equivalent on that reasoning; it is
not proved, and no test can show it.

The flow
--------

``signoff run`` of the first pass (run 026) on copies of its final databases, with every check but the bench's,
``equiv``, ``rtl``, ``drc`` and ``lvs``, gave three findings:

- ``slack``: -3.2 ps at SS, the project's own figure (run 026);
- ``frozen`` ``placement``: beside the 850 removed cells, four release flops (``cross_write_data[32]``, ``[33]``,
  ``[34]`` and ``[36]``) had been upsized by the routed ECO's repair and moved up to 23 um;
- ``clocks`` ``slew``: 61.5 ps at TT (limit 60) on four pins of ``clknet_leaf_90_clknet_tap_east_regs``, which had
  taken 11 new flops.

So ``flow/eco_logic.py`` now lists the release database's cells, and with that list as ``HELD_CELLS``
``flow/eco.tcl``:

- gives a held cell that a repair resized beyond its place its master back, sets it ``dont_touch`` and repairs
  again (up to three rounds);
- moves the new flops of a leaf over its limit at TT (56 ps), farthest first, to the nearest leaf as deep in the
  tree within 30 um that is 10 ps under the limit, at most four to each, until half of them have gone, and routes
  both nets again. A first version also took a net one level up in the tree, and was stopped.

``flow/eco1_frozen.py`` writes the names as the sign-off prints them, without the database's backslashes.

Second pass
-----------

Both makes ended with exit 0 through the final stage, GDS, reports, clock reports and views.

.. list-table:: The stages, both revisions alike
   :header-rows: 1

   * - stage
     - base
     - reduced
   * - logic: cells added (550 flops, 735 buffers and inverters, 3,180 gates; 222 SLVT), removed
     - 4,465, 850
     - 4,465, 850
   * - repair on placement estimates: old cells given their old size back; worst setup at SS at global route
     - 13; -16.0 ps (``tone_carry_im[3]`` to ``tone_read_im[37]``)
     - 14; -54.0 ps (``step_shift[2]`` to ``cross_write_data[63]``, the merged bit of run 026)
   * - detailed route: violations by pass, time at 7 threads
     - 10,992, 3,613, 3,351, 454, 2, 0; 65 min
     - 10,995, 3,649, 3,388, 454, 10, 0; 64 min
   * - routed ECO: worst setup at SS on the routed extraction, after the Vt swaps
     - -38.6 ps, -8.3 ps (204 cells swapped)
     - -54.5 ps, -4.5 ps (182 cells swapped)
   * - routed ECO: new flops moved off a leaf over the limit
     - 7 of the 15 on ``clknet_leaf_90_clknet_tap_east_regs`` (65.6 ps at TT), to leaves 89, 91 and 95
     - none (worst leaf 54.3 ps)
   * - routed ECO: held cells given their masters back; hold buffers; nets routed again, router passes
     - 0; 192 for 182 endpoints; 414, 741, 75, 59, 1, 0
     - 0; 179 for 168 endpoints; 379, 747, 71, 57, 5, 4, 4, 0
   * - SLVT share
     - 9.8% (3,958 of 40,254 counted)
     - 9.8% (3,950 of 40,286)

The routed ECO took 54 minutes and the final stage to the last view about 10, so each revision took about
2 h 10 min from the release database to its views, with the two side by side.

The sign-off
------------

``signoff run signoff/deskew_eco1.toml -j 7`` and ``signoff run signoff/deskew_reduced_eco1.toml -j 7`` ran side by
side on the final databases, 43 minutes each. Each passed 29 checks and failed two:

- ``levels``: ``tributary: no run of its own has judged this GDS``. The build of this pass held no sign-off run of
  the partition, whose release 1.1 database and GDS it shares; the release run's own (run 022) was copied into
  ``build/signoff/tributary`` after these runs had started.
- ``record``: ``runs/signoff.csv has no row for deskew_eco1``, nor for ``deskew_reduced_eco1``.

``signoff run NAME --record -j 7 --out build/signoff/NAME.record`` then ran on both, side by side, 45 minutes
each: 29 checks passed again, ``record`` wrote each revision's rows to ``runs/signoff.csv``, and ``levels`` failed
again with the same line. A make of the own checks had streamed the partition's GDS again at 18:24 (its stamp
rules saw an input newer than the file), and the new file differs from release 1.1's from byte 16 on, where the
partition's sign-off run had judged release 1.1's file. The differences were not examined further. With release
1.1's file back in place, ``signoff run NAME --only levels`` passed on both revisions (``tributary``: 1 of 1).
The eco1 rows of ``runs/signoff.csv`` come from these record runs. Their ``power_mw`` (28.4 mW) is the top's alone,
since ``levels`` failed there; release 1.1's top, with its partitions counted, has 192.74 mW. No run here has all 31
checks pass in one verdict, so neither revision has SIGNOFF PASS from this pass; release 1.2 runs them whole.

.. list-table:: Sign-off figures of the eco1 revisions against release 1.1 (run 022)
   :header-rows: 1

   * - figure
     - release 1.1 base
     - base, eco1
     - release 1.1 reduced
     - reduced, eco1
   * - setup at SS (worst path)
     - +8.0 ps
     - +3.1 ps (``u_cordic_b.phase[5]`` to ``weighted[30]``, release logic)
     - +10.9 ps
     - +3.6 ps (``u_cordic_b.phase[11]`` to ``weighted[30]``)
   * - hold at FF (worst path)
     - +8.1 ps
     - +10.0 ps (``cfg_req_data[6]`` to ``u_link.request_word[6]``)
     - +8.2 ps
     - +9.7 ps (``cfg_req_data[19]``)
   * - port skew at SS (limit 47.05 ps), clock-pin slew at TT (limit 60 ps)
     - 40.1 ps, 54.8 ps
     - 44.1 ps, 54.8 ps
     - 40.1 ps, 54.8 ps
     - 43.9 ps, 54.8 ps
   * - cells added, removed, resized, moved; nets rerouted (``frozen``)
     - 
     - 4,773, 850, 184, 0; 8,269
     - 
     - 4,765, 850, 165, 0; 8,199
   * - ``frozen``
     - 
     - 7 of 7: placement and clock tree kept but for the 850 and 551 names listed
     - 
     - 7 of 7
   * - mutants, coverage
     - 
     - 27 of 30; 99.72% of lines, 99.15% of branches
     - 
     - the same RTL and bench

``cells_added`` counts the ECO's copied cells with the routed ECO's buffers; the 551 clock-tree changes are the 550
added flops and the one removed. The worst setup paths at SS are release logic. On the project's final report at
SS, the new registers' worst endpoint is ``tone_read_im[37]`` at +8.8 ps on the reduced revision, and none is among
the base's ten worst (+11.1 ps and above); run 026's worst, the ring's adder, missed by 3.2 ps.

Own checks on both final databases, at this build:

- ``make check-pins-eco1``: ``compare_pins: PASS`` three times.
- ``make check-frozen-eco1``: both lists equal the committed ones.
- ``make check-targets-deskew_eco1`` and ``-deskew_reduced_eco1``: ``TARGETS PASS`` (SLVT 9.8%).
- ``make check-scan-shift-deskew_eco1`` and ``-deskew_reduced_eco1``: ``SCAN SHIFT PASS 40 chains, 18368 flops``.
- ``make check-ir-sum-deskew_eco1`` and ``-deskew_reduced_eco1``: ``IR SUM PASS``, VDD 2.437% and 2.436%, VSS 2.425%
  (partition 0.648% and 0.646% from run 022's sign-off of the partition).
- ``make check-flat-timing-deskew_eco1`` and ``-deskew_reduced_eco1`` (``THREADS=2``): ``FLAT TIMING PASS``, setup at
  SS +3.1 and +3.6 ps, hold +29.2 ps at SS and +6.9 ps at FF in both modes on both, the hold figures inside the
  partitions as in release 1.1.


Not run
-------

- Release 1.2: no clean ``make signoff``, so no ``--release`` run of an eco1 configuration, and the hand-off
  folders of the eco1 revisions were not built.
- The eco1 bench's QAM loop does not reach a settled figure in its 140,000 cycles, so no goal on the settled skew
  (run 025).
- Mutant 22 is not proved equivalent; its reasoning is above.
- The figures here are of this build, whose release stages are those of run 022's release build, not of a clean
  clone.
