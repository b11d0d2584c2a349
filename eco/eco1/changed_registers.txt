# CHANGED REGISTERS (13)
u_registers.est_control        # bit 3 only: TONE_PHASE is stored; the release masked it to 0, so its flop is new
u_link.response_data           # bit 3 only: a read of EST_CONTROL returns the stored bit 3
u_estimator.u_average          # a tone pass loads the tone sum, shifted by whole 16 bits
u_estimator.v_average          # a tone pass loads the reference (2^(24 - s), 0)
u_estimator.divider_numerator  # with TONE_PHASE the residual jobs take the tone phase in place of the slope sum
u_estimator.negative           # the sign of that numerator
u_estimator.divider_divisor    # with TONE_PHASE the residual jobs divide by TONE_CENTER in place of 43680 TONE_STEP
u_estimator.zero_divisor       # with TONE_PHASE a TONE_CENTER of 0 or two tone sums of 0 give a residual of 0
u_link.ready                   # also cleared by the top's second reset stage, so it is 0 at edge X + 3 of a reset
u_sequencer.done_register      # take no sweep_done from the edge at which sweep_start rises to 5 edges after it
u_sequencer.replace            # a processing that a delay write met after its sweep's done leaves it set
u_sequencer.update_pending     # such a processing makes no update
u_sequencer.run_count          # and adds nothing to RUN_COUNT

# NEW REGISTERS (18, 552 flops)
u_estimator.tone_phase_active  # 1 flop: TONE_PHASE taken when the processing starts
u_estimator.tone_valid         # 3 flops: a tone pass at stages 2 to 4 of the normalization pipeline
u_estimator.tone_low_re        # 4 x 19 flops: low halves of the real parts of the tone sums, a ring turned by every
                               # cross write
u_estimator.tone_high_re       # 4 x 19 flops: their high halves, in the same ring
u_estimator.tone_carry_re      # 4 flops: the carry of each low half into its high half, in the same ring
u_estimator.tone_low_im        # 4 x 19 flops: low halves of the imaginary parts, in the same ring
u_estimator.tone_high_im       # 4 x 19 flops: their high halves
u_estimator.tone_carry_im      # 4 flops: their carries
u_estimator.tone_write         # 1 flop: the ring's own copy of cross_write, without its reset
u_estimator.tone_second        # 1 flop: the pass reads ring position 2 (pair 2) in place of 3
u_estimator.tone_read_re       # 38 flops: the pass's real part, with its last carry added
u_estimator.tone_read_im       # 38 flops: the pass's imaginary part
u_estimator.tone_shift         # 6 flops: the shift n of the tone sum in the pass
u_estimator.tone_zero          # 4 flops: both sums of the pair are 0
u_estimator.tone_vector        # 64 flops: the tone sum shifted by whole 16 bits, loaded into u_average
u_estimator.tone_angle         # 4 x 20 flops: the tone phases from the CORDIC units
u_sequencer.start_window       # 3 flops: counts the 6 edges, from sweep_start's rise, at which done_register holds 0
u_sequencer.write_since_done   # 1 flop: a delay write taken since the last sweep_done that the top took

# MERGED FLOPS
# auto_write_data[31] and cross_write_data[63] both hold average[31], and synthesis keeps one flop under either name
# (the release netlist under the first, the eco1 netlist under the second). No function changes there.
