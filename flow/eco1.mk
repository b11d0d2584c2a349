# ECO1 RTL
# The eco1 revisions take the frozen RTL with eco/eco1/rtl.patch applied, in a folder of their own. The copy is
# made afresh whenever a file of rtl/ or the patch changes, and a hunk that does not apply exactly stops make.
ECO1_RTL := build/eco1/rtl
ECO1_SOURCES := $(wildcard rtl/*.sv rtl/sim/*)
ECO1_RTL_FILES = $(shell $(PYTHON) flow/rtl_files.py deskew --rtl $(ECO1_RTL))

build/eco1/rtl.stamp: $(ECO1_SOURCES) eco/eco1/rtl.patch
	rm -rf $(ECO1_RTL)
	mkdir -p $(ECO1_RTL)/sim
	cp rtl/*.sv $(ECO1_RTL)/
	cp rtl/sim/* $(ECO1_RTL)/sim/
	patch -p1 -f --fuzz=0 --no-backup-if-mismatch -d build/eco1 < eco/eco1/rtl.patch
	touch $@

.PHONY: eco1-rtl
eco1-rtl: build/eco1/rtl.stamp ;

# SYNTHESIS
# The patched top is still the module deskew, synthesized by the frozen script and settings.
build/deskew_eco1/synth.stamp: FORCE | build/eco1/rtl.stamp
	$(PYTHON) flow/stamp.py $@ $(ECO1_RTL_FILES) flow/synth.tcl flow/platform.tcl flow/settings/deskew/synth.tcl \
	    --value ESTIMATOR_TAPS=$(ESTIMATOR_TAPS)

build/deskew_eco1/1_synth.v: build/deskew_eco1/synth.stamp
	mkdir -p build/deskew_eco1/reports build/deskew_eco1/logs
	DESIGN=deskew BUILD_DIR=build/deskew_eco1 RTL_FILES="$(ECO1_RTL_FILES)" ESTIMATOR_TAPS=$(ESTIMATOR_TAPS) \
	    $(CHAIN) yosys -q \
	    -l build/deskew_eco1/logs/1_synth.log -c flow/synth.tcl

# The new registers' setup at SS in the eco1 netlist without wires, the figure of review E2.
ECO1_GROUPS := u_estimator.tone_low* u_estimator.tone_high* u_estimator.tone_carry* u_estimator.tone_read* \
    u_estimator.tone_shift* u_estimator.tone_vector* u_estimator.tone_zero* u_estimator.tone_angle* \
    u_estimator.u_average* u_estimator.v_average*

build/eco1/unwired_timing.rpt: build/deskew_eco1/1_synth.v flow/unwired_timing.tcl
	mkdir -p build/eco1/unwired
	DESIGN=deskew BUILD_DIR=build/eco1/unwired NETLIST=$< TIMING_GROUPS="$(ECO1_GROUPS)" REPORT=$@ \
	    openroad -exit -no_splash -threads 1 -log build/eco1/unwired/timing.log flow/unwired_timing.tcl

.PHONY: eco1-unwired
eco1-unwired: build/eco1/unwired_timing.rpt
	cat $<
