025: the eco1 RTL patch and its tests
=====================================

The eco1 revisions add ``EST_CONTROL.TONE_PHASE`` (specification, Functional ECO eco1) as a patch of the frozen RTL.
``eco/eco1/rtl.patch`` changes ``register_file.sv``, ``deskew.sv`` and ``spectral_estimator.sv``, and make applies
it to a copy in ``build/eco1/rtl`` (``make eco1-rtl``), which the frozen synthesis script takes as it is. The frozen
RTL, bench, cases and scripts are unchanged.

The change
----------

The passes of bin 63 through the normalization and the two CORDIC units carry the pairs' tone sums in place of bin
63's differential products when the processing took the field, so no unit gains work and the divider starts the
residuals at the same slot as before. The sums are a ring of eight 38-bit registers that turns at every write of a
cross average. Eight existing registers change their function, all of them small multiplexer cones
(``eco/eco1/changed_registers.txt``): bit 3 of ``u_registers.est_control`` and of ``u_link.response_data``,
``u_average`` and ``v_average``, which take the tone vector and its reference in the tone passes, and
``divider_numerator``, ``negative``, ``divider_divisor`` and ``zero_divisor``, which take the tone phase,
``TONE_CENTER`` and the zero rules. Nine registers are new, 464 flops with ``est_control[3]``.

The frozen script synthesizes the patched top (``make build/deskew_eco1/1_synth.v``) to 30,932 cells of its own,
against 28,289 for release 1.1, and 5,162.3 um2 against 4,827.1 (135.3 um2 of it in flops). A version that ran the
tone passes after the last differential phase, as the specification first had it, changed four registers more and
took 41 cycles more of processing; it was not kept.

``flow/eco_compare.py`` on the release netlist and the eco1 netlist found the same eight registers changed and the
nine new, and proved the other 8,446 sinks unchanged with ABC. It also found the flop of ``average[31]``, which
synthesis keeps as ``auto_write_data[31]`` in the release and as ``cross_write_data[63]`` in eco1, as one register
removed and one added.

Tests
-----

Three cases of ``tests/cases/eco1`` drive the field, with the model at revision eco1 (``make eco1-vectors``). The
sign-off allows 12 bench runs, so the field's writes and the resets share one case.

.. list-table::
   :header-rows: 1

   * - case
     - drives
     - cycles
   * - ``tone_loop``
     - the QAM closed loop of ``qam_loop`` with ``TONE_STEP`` 0x800000, ``DWELL`` 1024, ``SPECTRUM_SHIFT`` 11 and
       ``TONE_PHASE`` set: two automatic updates, with the delays, residuals, ``k`` and imbalance read after each
     - 131,834
   * - ``tone_control``
     - the field written during a processing, between processings and with an update pending; a reset with an
       update pending and one during a processing that took the field; the tone sums of a clean sine with YQ silent
       at six ``SPECTRUM_SHIFT`` values; and words of ``EST_CONTROL`` taken at ``E_s - 1``, ``E_s`` and ``E_s + 1``
     - 90,964
   * - ``tone_capture``
     - XQ starting 1.5 samples behind XI, beyond half a symbol, for four automatic updates
     - 131,822

The vectors of the nine frozen cases are identical to the byte at both model revisions, so the eco1 bench reads
them from ``build/vectors``. ``signoff run signoff/deskew_eco1.toml --only lock,design,bench`` passed: lock 1 of 1,
design 14 of 14, bench 15 of 15, the 12 runs in about 15 s of simulation against the 40 s allowed. Every frozen case
passes on the patched RTL, and so do the case ``qam_loop`` of ``make bench-qam``, ``make check-latency-eco1`` (12
cycles on every tributary) and ``make check-four-state-eco1``.

- ``tone_loop`` does not settle in its two updates: XQ, YI and YQ go to 55, 71, 59 and then 50, 75, 57, against
  44.8, 78.4 and 54.4. The model, continued on the same signal, settles at update 4 (262,316 cycles), 1.2/32 sample
  off.
- ``tone_capture`` moves XQ from 64 to 75, 81, 84 and 86, towards 88.3, the alignment one symbol away, and not
  towards 16.0. The long-run outcome is the model's (run 024).
- On the release RTL (a scratch configuration pointing at ``rtl/``) the three cases fail: ``tone_loop`` and
  ``tone_capture`` at the first update's output beat, ``tone_control`` at its first read of ``EST_CONTROL``
  (0x2217 where 0x221F is expected).
- The edge section of ``tone_control`` fails on RTL that takes the field a cycle late
  (``READ 0x001c taken at cycle 86128: response ... is 0x00000006, expected 0x00000000``) or a cycle early, and the
  case's generator stops on a model that takes a word at ``E_s`` for the processing at hand.

``signoff run signoff/deskew_eco1.toml --only mutants,coverage -j 4`` passed: 28 of 30 mutants caught (bar 26), 19
of 20 in control logic (bar 14), one more proved to change no output; 99.71% of lines (1,373 of 1,377) and 99.14%
of branches covered. The three survivors (6, 20 and 108) are the changes of run 005's survivors 6, 20 and 105, in
frozen code. Two survivors in the new code on earlier drafts got better tests: a flipped constant of the shift
count (the clean-sine section) and an inverted ``tone_pass`` in the zero flags (YQ silent, so that pairs 1 and 3 have
zero sums and pair 0 has not).

What runs where
---------------

``make ci`` had about a minute to spare of its 20. The eco1 vectors take 13 s at 3 jobs, its bench 54 s and its
mutants and coverage 9 min 30 s at 4 threads, so none of them joined it. They run in ``make eco1-tests`` and in the
eco1 sign-off of ``make signoff``, which runs the bench, coverage and mutants with every other check.

Not run
-------

- The processing length is not checked by the bench, since the model bounds it at 2,900 cycles. A probe measured
  2,688 cycles in both modes, and 2,652 to 2,688 with saturated residual divisions (review E4).
- ``T`` other than 2.
