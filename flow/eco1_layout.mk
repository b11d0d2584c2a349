# ECO1 ON THE ROUTED TOPS
# The same scripted ECO runs on the release database of each revision: the changed registers' cones of the patched
# netlist are copied in and the dead gates swept (flow/eco_logic.py), the changed nets routed again
# (flow/eco1_grt.tcl, then the back end of flow/revision.mk with its repair at SS and FF, fill and views).
ECO1_PATCH := build/eco1/patch.json

# The changed sinks of the patched netlist against the release's, with the cones to copy. Every sink that agrees on
# the random patterns is proved unchanged by ABC, or the step fails.
$(ECO1_PATCH): build/deskew/1_synth.v build/deskew_eco1/1_synth.v flow/eco_compare.py eco/eco1/changed_registers.txt \
    $(PARTITION_VIEWS)/tributary_slow.lib
	mkdir -p build/eco1
	$(CHAIN) $(PYTHON) flow/eco_compare.py build/deskew/1_synth.v build/deskew_eco1/1_synth.v \
	    --registers eco/eco1/changed_registers.txt --json $@.part --report build/eco1/compare.rpt
	mv $@.part $@

# $(1) is the revision's folder, $(2) the folder of its release database.
define eco1_revision
build/$(1)/logic.stamp: FORCE | build/$(2)/6_final.odb $(ECO1_PATCH)
	$$(PYTHON) flow/stamp.py $$@ build/$(2)/6_final.odb $(ECO1_PATCH) $$(REVISION_INPUTS) flow/eco_logic.py

build/$(1)/5_0_logic.odb: build/$(1)/logic.stamp
	mkdir -p build/$(1)/reports build/$(1)/logs
	DESIGN=deskew BUILD_DIR=build/$(1) $$(CHAIN) openroad -python -exit -no_splash -threads $$(THREADS) \
	    -log build/$(1)/logs/5_0_logic.log flow/eco_logic.py --db build/$(2)/6_final.odb --patch $(ECO1_PATCH) \
	    --out $$@ --report build/$(1)/reports/eco1_logic.rpt --new-cells build/$(1)/reports/eco1_new_cells.txt \
	    --held-cells build/$(1)/reports/eco1_held_cells.txt

build/$(1)/grt.stamp: FORCE | build/$(1)/5_0_logic.odb
	$$(PYTHON) flow/stamp.py $$@ build/$(1)/5_0_logic.odb build/$(1)/reports/eco1_new_cells.txt $$(REVISION_INPUTS) \
	    flow/eco1_grt.tcl

build/$(1)/5_1_grt.odb: build/$(1)/grt.stamp
	DESIGN=deskew BUILD_DIR=build/$(1) $$(OPENROAD) -log build/$(1)/logs/5_1_grt.log flow/eco1_grt.tcl

# The routed ECO keeps the places of the release's cells, which the sign-off's placement check follows.
ECO_ENV_$(1) := HELD_CELLS=build/$(1)/reports/eco1_held_cells.txt
ECO_INPUTS_$(1) := build/$(1)/reports/eco1_held_cells.txt flow/eco1_eco.tcl
ECO_SCRIPT_$(1) := flow/eco1_eco.tcl

# The final stage ends with the slew ECO on the extracted final database (flow/eco1_slew.tcl).
FINAL_INPUTS_$(1) := flow/eco1_slew.tcl flow/settings/deskew/eco.tcl
FINAL_AFTER_$(1) = DESIGN=deskew BUILD_DIR=build/$(1) $$(OPENROAD) -log build/$(1)/logs/6_slew.log flow/eco1_slew.tcl

$$(eval $$(call revision_back_end,$(1)))
endef

$(eval $(call eco1_revision,deskew_eco1,deskew))
$(eval $(call eco1_revision,deskew_reduced_eco1,deskew_reduced))

# OWN CHECKS
# Scan shift, summed IR and flat timing come with the back end. The targets are those of each revision's release.
.PHONY: check-targets-deskew_eco1 check-targets-deskew_reduced_eco1 check-four-state-eco1 check-latency-eco1 \
    check-pins-eco1
check-targets-deskew_eco1: build/deskew_eco1/6_final.odb
	mkdir -p build/checks/targets_deskew_eco1
	DESIGN=deskew BUILD_DIR=build/checks/targets_deskew_eco1 STAGE_DB=$< RESULT=build/checks/targets_deskew_eco1/result.txt \
	    $(OPENROAD) -log build/checks/targets_deskew_eco1/check_targets.log flow/check_targets.tcl

check-targets-deskew_reduced_eco1: build/deskew_reduced_eco1/6_final.odb
	mkdir -p build/checks/targets_deskew_reduced_eco1
	DESIGN=deskew REVISION=reduced BUILD_DIR=build/checks/targets_deskew_reduced_eco1 STAGE_DB=$< \
	    RESULT=build/checks/targets_deskew_reduced_eco1/result.txt \
	    $(OPENROAD) -log build/checks/targets_deskew_reduced_eco1/check_targets.log flow/check_targets.tcl

# The patched files stand in for their frozen originals.
ECO1_PATCHED := $(shell sed -n 's,^+++ b/\(rtl/[^[:space:]]*\).*,\1,p' eco/eco1/rtl.patch)

check-four-state-eco1: build/eco1/rtl.stamp
	$(PYTHON) scripts/four_state.py --out build/checks/four_state_eco1 \
	    $(foreach file,$(ECO1_PATCHED),--replace $(file)=build/eco1/$(file))

check-latency-eco1: build/eco1/rtl.stamp
	$(PYTHON) scripts/check_latency.py tests/cases/latency/impulses.json --taps $(ESTIMATOR_TAPS) \
	    --threads $(THREADS) --rtl $(ECO1_RTL) --out build/checks/latency_eco1

# Each eco1 revision keeps its release's pins, and the two eco1 revisions differ as the releases do.
check-pins-eco1: build/deskew/6_final.odb build/deskew_reduced/6_final.odb build/deskew_eco1/6_final.odb \
    build/deskew_reduced_eco1/6_final.odb
	openroad -python -exit -no_splash scripts/compare_pins.py build/deskew/6_final.odb build/deskew_eco1/6_final.odb \
	    --strip-um 0
	openroad -python -exit -no_splash scripts/compare_pins.py build/deskew_reduced/6_final.odb \
	    build/deskew_reduced_eco1/6_final.odb --strip-um 0
	openroad -python -exit -no_splash scripts/compare_pins.py build/deskew_eco1/6_final.odb \
	    build/deskew_reduced_eco1/6_final.odb --strip-um $(REDUCED_STRIP_UM)

# FROZEN EXCEPTIONS
# Each eco1 sign-off includes signoff/REVISION.frozen.toml, the cells that the ECO removed and the flops that it
# added, which make eco1-frozen writes from the final databases. check-frozen-eco1 writes them again in build and
# fails where they differ from the committed lists.
define eco1_frozen
build/$(1)/frozen.toml: build/$(1)/6_final.odb build/$(2)/6_final.odb flow/eco1_frozen.py
	openroad -python -exit -no_splash flow/eco1_frozen.py build/$(2)/6_final.odb build/$(1)/6_final.odb \
	    --revision $(1) --out $$@
endef
$(eval $(call eco1_frozen,deskew_eco1,deskew))
$(eval $(call eco1_frozen,deskew_reduced_eco1,deskew_reduced))

.PHONY: eco1-frozen check-frozen-eco1
eco1-frozen: build/deskew_eco1/frozen.toml build/deskew_reduced_eco1/frozen.toml
	cp build/deskew_eco1/frozen.toml signoff/deskew_eco1.frozen.toml
	cp build/deskew_reduced_eco1/frozen.toml signoff/deskew_reduced_eco1.frozen.toml

check-frozen-eco1: build/deskew_eco1/frozen.toml build/deskew_reduced_eco1/frozen.toml
	cmp build/deskew_eco1/frozen.toml signoff/deskew_eco1.frozen.toml
	cmp build/deskew_reduced_eco1/frozen.toml signoff/deskew_reduced_eco1.frozen.toml
