THREADS := 8
PYTHON ?= python3
OPENROAD := openroad -exit -no_splash -threads $(THREADS)

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE

-include model/vectors.mk

# INPUTS
RTL = $(shell $(PYTHON) flow/rtl_files.py $*)
SYNTH_SETTINGS = flow/platform.tcl flow/settings/$*/synth.tcl
FLOORPLAN_SETTINGS = flow/open.tcl $(SYNTH_SETTINGS) flow/settings/grid.tcl flow/settings/$*/floorplan.tcl
PLACE_SETTINGS = $(FLOORPLAN_SETTINGS) flow/settings/$*/place.tcl
TRIBUTARY_VIEWS := build/tributary/views/tributary.lef build/tributary/views/tributary_slow.lib \
    build/tributary/views/tributary_typical.lib build/tributary/views/tributary_fast.lib
LEVEL_INPUTS = $(if $(filter deskew,$*),$(TRIBUTARY_VIEWS))

export THREADS

# STAGES
# Each stage's stamp is rewritten only when the content of its inputs changes, and the stage follows it.
build/%/synth.stamp: FORCE
	$(PYTHON) flow/stamp.py $@ $(RTL) flow/synth.tcl $(SYNTH_SETTINGS)

build/%/1_synth.v: build/%/synth.stamp
	mkdir -p build/$*/reports build/$*/logs
	DESIGN=$* BUILD_DIR=build/$* RTL_FILES="$(RTL)" yosys -q -l build/$*/logs/1_synth.log -c flow/synth.tcl

build/%/floorplan.stamp: FORCE | build/%/1_synth.v
	$(PYTHON) flow/stamp.py $@ build/$*/1_synth.v $(FLOORPLAN_SETTINGS) $(LEVEL_INPUTS) flow/floorplan.tcl \
	    flow/floorplan_$*.tcl flow/scan.tcl flow/pins.tcl constraints/$*.func.sdc

build/%/2_1_floorplan.odb: build/%/floorplan.stamp
	DESIGN=$* BUILD_DIR=build/$* $(OPENROAD) -log build/$*/logs/2_1_floorplan.log flow/floorplan.tcl

build/%/pdn.stamp: FORCE | build/%/2_1_floorplan.odb
	$(PYTHON) flow/stamp.py $@ build/$*/2_1_floorplan.odb $(FLOORPLAN_SETTINGS) $(LEVEL_INPUTS) flow/pdn.tcl flow/pdn_$*.tcl

build/%/2_2_pdn.odb: build/%/pdn.stamp
	DESIGN=$* BUILD_DIR=build/$* $(OPENROAD) -log build/$*/logs/2_2_pdn.log flow/pdn.tcl

build/%/global_place.stamp: FORCE | build/%/2_2_pdn.odb
	$(PYTHON) flow/stamp.py $@ build/$*/2_2_pdn.odb $(PLACE_SETTINGS) $(LEVEL_INPUTS) flow/global_place.tcl \
	    flow/scan.tcl constraints/$*.func.sdc

build/%/3_1_place_gp.odb: build/%/global_place.stamp
	DESIGN=$* BUILD_DIR=build/$* $(OPENROAD) -log build/$*/logs/3_1_place_gp.log flow/global_place.tcl

build/%/detail_place.stamp: FORCE | build/%/3_1_place_gp.odb
	$(PYTHON) flow/stamp.py $@ build/$*/3_1_place_gp.odb $(PLACE_SETTINGS) $(LEVEL_INPUTS) flow/detail_place.tcl \
	    constraints/$*.func.sdc

build/%/3_place.odb: build/%/detail_place.stamp
	DESIGN=$* BUILD_DIR=build/$* $(OPENROAD) -log build/$*/logs/3_place.log flow/detail_place.tcl

build/deskew/floorplan.stamp build/deskew/pdn.stamp build/deskew/global_place.stamp \
build/deskew/detail_place.stamp: | $(TRIBUTARY_VIEWS)

# VIEWS OF THE PARTITION
# One session a corner, from an SDC without driving cells.
build/tributary/views.stamp: FORCE | build/tributary/3_place.odb
	$(PYTHON) flow/stamp.py $@ build/tributary/3_place.odb flow/views.tcl flow/open.tcl flow/platform.tcl \
	    flow/settings/grid.tcl $(wildcard flow/settings/tributary/*.tcl) constraints/tributary.func.sdc

build/tributary/views/tributary.lef: build/tributary/views.stamp
	mkdir -p build/tributary/views
	DESIGN=tributary BUILD_DIR=build/tributary VIEW_CORNER=SS $(OPENROAD) -log build/tributary/logs/views_slow.log flow/views.tcl
	DESIGN=tributary BUILD_DIR=build/tributary VIEW_CORNER=TT $(OPENROAD) -log build/tributary/logs/views_typical.log flow/views.tcl
	DESIGN=tributary BUILD_DIR=build/tributary VIEW_CORNER=FF $(OPENROAD) -log build/tributary/logs/views_fast.log flow/views.tcl

build/tributary/views/tributary_slow.lib build/tributary/views/tributary_typical.lib \
build/tributary/views/tributary_fast.lib: build/tributary/views/tributary.lef

# TARGETS
.PHONY: synth-% floorplan-% pdn-% place-% check-% ci-flow early-% ci
synth-%: build/%/1_synth.v ;
floorplan-%: build/%/2_1_floorplan.odb ;
pdn-%: build/%/2_2_pdn.odb ;
place-%: build/%/3_place.odb ;

check-%: build/%/3_place.odb
	DESIGN=$* BUILD_DIR=build/$* STAGE_DB=build/$*/3_place.odb $(OPENROAD) -log build/$*/logs/check_floorplan.log \
	    flow/check_floorplan.tcl

# The partition's flow through global placement, with its floorplan and scan targets.
ci-flow: build/tributary/3_1_place_gp.odb
	DESIGN=tributary BUILD_DIR=build/tributary STAGE_DB=build/tributary/3_1_place_gp.odb $(OPENROAD) \
	    -log build/tributary/logs/check_floorplan_gp.log flow/check_floorplan.tcl

early-tributary: build/tributary/3_place.odb
	signoff run signoff/tributary.toml --early build/tributary/3_place.odb

early-deskew: build/deskew/3_place.odb
	signoff run signoff/deskew.toml --early build/deskew/3_place.odb

# The test command of the README. The bench reads the model's vectors, so they come first.
ci: vectors ci-flow build/deskew/1_synth.v
	signoff run signoff/deskew.toml --only lock,design,bench
	signoff run signoff/tributary.toml --only lock,design,bench --out build/signoff/tributary.bench
	signoff run signoff/deskew.toml --only mutants,coverage -j $(THREADS) --out build/signoff/deskew.mutants
	signoff run signoff/tributary.toml --early build/tributary/3_1_place_gp.odb
	signoff run signoff/deskew.toml --early build/deskew/1_synth.v
