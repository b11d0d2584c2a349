# ECO1 BENCH
# The eco1 bench is the frozen bench with eco/eco1/tb.patch applied, made afresh like the eco1 RTL, and make
# eco1-rtl makes both.
ECO1_TB := build/eco1/tb

build/eco1/tb.stamp: tb/deskew_tb.sv eco/eco1/tb.patch
	rm -rf $(ECO1_TB)
	mkdir -p $(ECO1_TB)
	cp tb/deskew_tb.sv $(ECO1_TB)/
	patch -p1 -f --fuzz=0 --no-backup-if-mismatch -d build/eco1 < eco/eco1/tb.patch
	touch $@

eco1-rtl: build/eco1/tb.stamp

# ECO1 TESTS
# The cases of tests/cases/eco1 take the model at revision eco1. The other cases give the same vectors at both
# revisions, byte for byte, so the eco1 bench reads those from build/vectors.
ECO1_VECTOR_DIR := build/eco1/vectors
ECO1_CASES := $(basename $(notdir $(wildcard tests/cases/eco1/*.json)))

.PHONY: eco1-vectors
eco1-vectors: $(foreach case,$(ECO1_CASES),$(ECO1_VECTOR_DIR)/$(case)/exp.hex)

$(ECO1_VECTOR_DIR)/%/exp.hex: tests/cases/eco1/%.json $(MODEL_SOURCES) $(VECTOR_DIR)/taps.$(ESTIMATOR_TAPS)
	$(PYTHON) model/make_vectors.py $< --taps $(ESTIMATOR_TAPS) --revision eco1 --out $(ECO1_VECTOR_DIR)/$*

# The eco1 bench, mutants and coverage, which make signoff runs in the eco1 sign-off and make ci leaves out for
# time (the README says where each runs).
.PHONY: eco1-tests
eco1-tests: vectors eco1-vectors eco1-rtl
	signoff run signoff/deskew_eco1.toml --only lock,design,bench --out build/signoff/deskew_eco1.bench
	signoff run signoff/deskew_eco1.toml --only mutants,coverage -j $(THREADS) --out build/signoff/deskew_eco1.mutants

# THE ECO1 BENCH AT FOUR TAPS
# The eco1 RTL and bench elaborated with ESTIMATOR_TAPS 4, on vectors of that setting, in a folder of their own. The
# sign-off's bench sets no parameter, so the bench takes the value from a define; it is built and run with the
# sign-off bench's flags (--x-initial unique, --x-assign unique, FUNCTIONAL, +verilator+seed+1), and built again
# when this file changes. tone_capture stays out, because at four taps the tone's phase comes from the even bins
# alone and its loop does not pull every tributary in.
TAPS_CHECK := 4
TAPS_DIR := build/eco1/taps$(TAPS_CHECK)
TAPS_CASES := workload delay gaps estimator phase180 k_loop link reset converge tone_loop tone_control \
    delay_write_processing enable_restart estimator_taps reset_entry_ready
TAPS_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

$(TAPS_DIR)/vectors/%/exp.hex: tests/cases/%.json $(MODEL_SOURCES)
	$(PYTHON) model/make_vectors.py $< --taps $(TAPS_CHECK) --out $(@D)

$(TAPS_DIR)/vectors/%/exp.hex: tests/cases/eco1/%.json $(MODEL_SOURCES)
	$(PYTHON) model/make_vectors.py $< --taps $(TAPS_CHECK) --revision eco1 --out $(@D)

$(TAPS_DIR)/bench/Vdeskew_tb: build/eco1/rtl.stamp build/eco1/tb.stamp flow/eco1_tests.mk
	rm -rf $(TAPS_DIR)/bench
	mkdir -p $(TAPS_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j $(THREADS) \
	    --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= -DESTIMATOR_TAPS=$(TAPS_CHECK) \
	    --top-module deskew_tb -Mdir $(TAPS_DIR)/bench $(ECO1_RTL_FILES) \
	    $(TAPS_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(TAPS_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	    $(ECO1_RTL)/sim/*.sv $(ECO1_TB)/deskew_tb.sv > $(TAPS_DIR)/build.log 2>&1 || (tail -n 20 $(TAPS_DIR)/build.log; exit 1)

# Every case runs, and a run without BENCH PASS as its verdict fails the check.
.PHONY: check-taps
check-taps: $(TAPS_DIR)/bench/Vdeskew_tb $(foreach case,$(TAPS_CASES),$(TAPS_DIR)/vectors/$(case)/exp.hex)
	rm -f $(TAPS_DIR)/runs.txt
	for case in $(TAPS_CASES); do \
	    $(TAPS_DIR)/bench/Vdeskew_tb +verilator+seed+1 +test=$$case +vectors=$(TAPS_DIR)/vectors +period_ns=0.941 \
	        > $(TAPS_DIR)/$$case.log 2>&1; \
	    echo "$$case: $$(grep -E '^BENCH (PASS|FAIL)' $(TAPS_DIR)/$$case.log | tail -n 1)" | tee -a $(TAPS_DIR)/runs.txt; \
	done
	! grep -qv ': BENCH PASS$$' $(TAPS_DIR)/runs.txt
