ESTIMATOR_TAPS ?= 2
PYTHON ?= python3
VECTOR_DIR ?= build/vectors

MODEL_SOURCES := $(wildcard model/*.py)
VECTOR_CASES := $(basename $(notdir $(wildcard tests/cases/*.json)))
VECTOR_FILES := $(foreach case,$(VECTOR_CASES),$(VECTOR_DIR)/$(case)/exp.hex)

.PHONY: vectors vectors-clean

vectors: $(VECTOR_FILES)

# The taps stamp changes only when the value does, so a new ESTIMATOR_TAPS rebuilds every case.
$(VECTOR_DIR)/taps.$(ESTIMATOR_TAPS):
	@mkdir -p $(VECTOR_DIR)
	@rm -f $(VECTOR_DIR)/taps.*
	@touch $@

$(VECTOR_DIR)/%/exp.hex: tests/cases/%.json $(MODEL_SOURCES) $(VECTOR_DIR)/taps.$(ESTIMATOR_TAPS)
	$(PYTHON) model/make_vectors.py $< --taps $(ESTIMATOR_TAPS) --out $(VECTOR_DIR)/$*

vectors-clean:
	rm -rf $(VECTOR_DIR)
