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

