# One thread count for every tool run. make -j signoff runs at most two tools at a time (flow/slot.py): the chain's
# stages, two at once where two levels can run, and the checks in a slot that no stage waits for. 7 threads then
# keep 14 of a 15-core machine busy. CI runs alone at 14 (see ci).
THREADS := 7
PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)
# The chain's tool runs wait for either slot, the verdicts for the check slot. A verdict's own make runs in the
# check slot it holds, with CHAIN empty.
CHAIN = $(PYTHON) flow/slot.py chain
CHECK = $(PYTHON) flow/slot.py check
# A verdict's own make. Named through a variable, so that make -n does not run it, as it would a line that names
# MAKE itself, and write a verdict from a dry run.
SUBMAKE = $(MAKE)
OPENROAD = $(CHAIN) openroad -exit -no_splash -threads $(THREADS)

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE

-include model/vectors.mk
include flow/eco1_tests.mk

# INPUTS
RTL = $(shell $(PYTHON) flow/rtl_files.py $*)
SYNTH_SETTINGS = flow/platform.tcl flow/settings/$*/synth.tcl
FLOORPLAN_SETTINGS = flow/open.tcl $(SYNTH_SETTINGS) flow/settings/grid.tcl flow/settings/$*/floorplan.tcl
PLACE_SETTINGS = $(FLOORPLAN_SETTINGS) flow/settings/$*/place.tcl
CTS_SETTINGS = $(PLACE_SETTINGS) flow/settings/$*/cts.tcl
ROUTE_SETTINGS = $(CTS_SETTINGS) flow/settings/$*/route.tcl
# PARTITION_VIEWS may name the early views, to start the top before the partition is routed.
PARTITION_VIEWS ?= build/tributary/views
export PARTITION_VIEWS
# The top's floorplan and grid take the partition's abstract (the floorplan reads its Liberty only to check the
# SDC), placement its timing as well, and the clock tree its register latency.
TRIBUTARY_VIEWS := $(foreach view,.lef _slow.lib _typical.lib _fast.lib _slow.latency,$(PARTITION_VIEWS)/tributary$(view))
LEVEL_INPUTS = $(if $(filter deskew,$*),$(PARTITION_VIEWS)/tributary.lef)
PLACE_INPUTS = $(if $(filter deskew,$*),$(filter-out %.latency,$(TRIBUTARY_VIEWS)))
CTS_INPUTS = $(if $(filter deskew,$*),$(TRIBUTARY_VIEWS))
# The trunk and the region trees serve a level that holds partitions.
TRUNK_INPUTS = $(if $(filter deskew,$*),flow/clock_regions.tcl flow/clock_trunk.tcl flow/clock_balance.tcl)

export THREADS

# STAGES
# Each stage's stamp is rewritten only when the content of its inputs changes, and the stage follows it.
build/%/synth.stamp: FORCE
	$(PYTHON) flow/stamp.py $@ $(RTL) flow/synth.tcl $(SYNTH_SETTINGS) --value ESTIMATOR_TAPS=$(ESTIMATOR_TAPS)

build/%/1_synth.v: build/%/synth.stamp
	mkdir -p build/$*/reports build/$*/logs
	DESIGN=$* BUILD_DIR=build/$* RTL_FILES="$(RTL)" ESTIMATOR_TAPS=$(ESTIMATOR_TAPS) $(CHAIN) yosys -q -l build/$*/logs/1_synth.log -c flow/synth.tcl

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
	$(PYTHON) flow/stamp.py $@ build/$*/2_2_pdn.odb $(PLACE_SETTINGS) $(PLACE_INPUTS) flow/global_place.tcl \
	    flow/scan.tcl constraints/$*.func.sdc

build/%/3_1_place_gp.odb: build/%/global_place.stamp
	DESIGN=$* BUILD_DIR=build/$* $(OPENROAD) -log build/$*/logs/3_1_place_gp.log flow/global_place.tcl

build/%/detail_place.stamp: FORCE | build/%/3_1_place_gp.odb
	$(PYTHON) flow/stamp.py $@ build/$*/3_1_place_gp.odb $(PLACE_SETTINGS) $(PLACE_INPUTS) flow/detail_place.tcl \
	    constraints/$*.func.sdc

build/%/3_place.odb: build/%/detail_place.stamp
	DESIGN=$* BUILD_DIR=build/$* $(OPENROAD) -log build/$*/logs/3_place.log flow/detail_place.tcl

build/%/cts.stamp: FORCE | build/%/3_place.odb
	$(PYTHON) flow/stamp.py $@ build/$*/3_place.odb $(CTS_SETTINGS) $(CTS_INPUTS) $(TRUNK_INPUTS) flow/cts.tcl \
	    constraints/$*.func.sdc

build/%/4_cts.odb: build/%/cts.stamp
	DESIGN=$* BUILD_DIR=build/$* $(OPENROAD) -log build/$*/logs/4_cts.log flow/cts.tcl

build/%/global_route.stamp: FORCE | build/%/4_cts.odb
	$(PYTHON) flow/stamp.py $@ build/$*/4_cts.odb $(ROUTE_SETTINGS) $(CTS_INPUTS) $(TRUNK_INPUTS) flow/global_route.tcl \
	    constraints/$*.func.sdc

build/%/5_1_grt.odb: build/%/global_route.stamp
	DESIGN=$* BUILD_DIR=build/$* $(OPENROAD) -log build/$*/logs/5_1_grt.log flow/global_route.tcl

build/%/detail_route.stamp: FORCE | build/%/5_1_grt.odb
	$(PYTHON) flow/stamp.py $@ build/$*/5_1_grt.odb $(ROUTE_SETTINGS) $(CTS_INPUTS) flow/detail_route.tcl

build/%/5_2_route.odb: build/%/detail_route.stamp
	DESIGN=$* BUILD_DIR=build/$* $(OPENROAD) -log build/$*/logs/5_2_route.log flow/detail_route.tcl

# The ECO reads the routed database with its own extraction, which is done in a session that writes no database.
build/%/eco.stamp: FORCE | build/%/5_2_route.odb
	$(PYTHON) flow/stamp.py $@ build/$*/5_2_route.odb $(ROUTE_SETTINGS) flow/settings/$*/eco.tcl $(CTS_INPUTS) \
	    $(TRUNK_INPUTS) flow/extract.tcl flow/eco.tcl constraints/$*.func.sdc

build/%/5_3_eco.odb: build/%/eco.stamp
	DESIGN=$* BUILD_DIR=build/$* STAGE_DB=5_2_route SPEF=build/$*/5_2_route.spef $(OPENROAD) \
	    -log build/$*/logs/5_3_extract.log flow/extract.tcl
	DESIGN=$* BUILD_DIR=build/$* $(OPENROAD) -log build/$*/logs/5_3_eco.log flow/eco.tcl

build/%/final.stamp: FORCE | build/%/5_3_eco.odb
	$(PYTHON) flow/stamp.py $@ build/$*/5_3_eco.odb $(ROUTE_SETTINGS) $(CTS_INPUTS) flow/final.tcl

build/%/6_final.odb: build/%/final.stamp
	DESIGN=$* BUILD_DIR=build/$* $(OPENROAD) -log build/$*/logs/6_final.log flow/final.tcl

build/%/6_final.def build/%/6_final.v build/%/6_final.spef: build/%/6_final.odb ;

# The final report times each mode on the extracted parasitics, SS and FF in one session.
build/%/reports/final_func.rpt: build/%/6_final.odb flow/final_report.tcl constraints/%.func.sdc
	DESIGN=$* BUILD_DIR=build/$* MODE=func $(OPENROAD) -log build/$*/logs/6_report_func.log flow/final_report.tcl

build/%/reports/final_shift.rpt: build/%/6_final.odb flow/final_report.tcl constraints/%.shift.sdc
	DESIGN=$* BUILD_DIR=build/$* MODE=shift $(OPENROAD) -log build/$*/logs/6_report_shift.log flow/final_report.tcl

# Clock arrival at the registers by region, port registers apart, at each corner on the extracted parasitics.
build/%/reports/clock_regions.rpt: build/%/6_final.odb flow/clock_report.tcl constraints/%.func.sdc
	$(foreach corner,SS TT FF,DESIGN=$* BUILD_DIR=build/$* CORNER=$(corner) STAGE_DB=$< SPEF=build/$*/6_final.spef \
	    REPORT=build/$*/reports/clock_regions_$(corner).rpt $(OPENROAD) -log build/$*/logs/clock_regions_$(corner).log \
	    flow/clock_report.tcl &&) true
	cat $(foreach corner,SS TT FF,build/$*/reports/clock_regions_$(corner).rpt) > $@

include flow/revision.mk
include flow/reduced.mk
include flow/eco1.mk
include flow/eco1_layout.mk

# GDS
# KLayout streams the DEF with the platform's layer map and merges the cells' layouts. The fake SRAMs have
# no layout, so they stay empty cells. $(1) is the folder under build, $(2) the design.
GDS_INPUTS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
    $(if $(filter deskew,$(2)),build/tributary/6_final.gds)
GDS_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach name,fakeregfile_64x64 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lef/$(name).lef) \
    $(if $(filter deskew,$(2)),build/tributary/views/tributary.lef)

define stream_gds
$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
    --output build/$(1)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir build/$(1)
GDS_ALLOW_EMPTY='fake.*' $(CHAIN) klayout -zz -rd design_name=$(2) -rd in_def=build/$(1)/6_final.def \
    -rd in_files="$(GDS_INPUTS)" -rd seal_file= -rd out_file=build/$(1)/6_final_part.gds -rd tech_file=build/$(1)/klayout.lyt \
    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > build/$(1)/logs/6_gds.log 2>&1 || (cat build/$(1)/logs/6_gds.log; exit 1)
mv build/$(1)/6_final_part.gds build/$(1)/6_final.gds
endef

build/%/6_final.gds: build/%/6_final.odb
	$(call stream_gds,$*,$*)

build/deskew/6_final.gds: build/tributary/6_final.gds

# PICTURES
# The layout pictures of runs/. Placement shows logic cells by density and SRAMs and partitions as boxes. KLayout
# reads a LEF path from the DEF's folder, so the partition's abstract goes in by its absolute path.
build/pictures/%_place.png: build/%/3_place.odb flow/place_picture.py
	mkdir -p build/pictures
	openroad -python -exit -no_splash flow/place_picture.py $< $@

build/pictures/%_route.png: build/%/6_final.def flow/picture.py
	mkdir -p build/pictures
	$(PYTHON_EXE) flow/picture.py $< $@ $(if $(filter deskew%,$*),--lef $(abspath build/tributary/views/tributary.lef))

build/deskew/floorplan.stamp build/deskew/pdn.stamp build/deskew/global_place.stamp \
build/deskew/detail_place.stamp build/deskew/cts.stamp build/deskew/global_route.stamp \
build/deskew/detail_route.stamp build/deskew/eco.stamp build/deskew/final.stamp: | $(TRIBUTARY_VIEWS)

# VIEWS
# One session a corner, from an SDC without driving cells. The hand-off views come from the final database.
# The partition's early views come from its clock tree stage and serve only to start the top.
define level_views
build/$(1)/views.stamp: FORCE | build/$(1)/6_final.odb
	$$(PYTHON) flow/stamp.py $$@ build/$(1)/6_final.odb build/$(1)/6_final.spef flow/views.tcl flow/view_sdc.tcl \
	    flow/open.tcl flow/platform.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc

build/$(1)/views/$(1).lef: build/$(1)/views.stamp
	mkdir -p build/$(1)/views
	$$(foreach corner,SS TT FF,DESIGN=$(1) BUILD_DIR=build/$(1) VIEW_CORNER=$$(corner) VIEW_SOURCE=6_final \
	    VIEW_DIR=build/$(1)/views $$(OPENROAD) -log build/$(1)/logs/views_$$(corner).log flow/views.tcl &&) true
	$$(foreach mode,func shift,DESIGN=$(1) BUILD_DIR=build/$(1) MODE=$$(mode) VIEW_DIR=build/$(1)/views \
	    $$(OPENROAD) -log build/$(1)/logs/views_$$(mode).log flow/view_sdc.tcl &&) true
	$$(foreach view,slow typical fast,cp build/$(1)/6_final.spef build/$(1)/views/$(1)_$$(view).spef &&) true
	cp build/$(1)/6_final.v build/$(1)/views/$(1).v

build/$(1)/views/$(1)_slow.lib build/$(1)/views/$(1)_typical.lib build/$(1)/views/$(1)_fast.lib \
build/$(1)/views/$(1)_slow.latency build/$(1)/views/$(1).v: build/$(1)/views/$(1).lef
endef
$(eval $(call level_views,tributary))
$(eval $(call level_views,deskew))

# The views above hold scan_en at 0, so they carry no check on it, and the top's placement reads them as they are.
# The hand-off's Liberty, and the partition's that the tops' sign-off reads, time the enable as placement does, a
# top's on the partition's. checks.txt is written once each has setup and hold on scan_en and equals the view above
# of its corner but for the enable's checks and the scan inputs', which may only grow. $(1) is the folder under
# build, $(2) the design.
TRIBUTARY_SCAN_VIEWS := $(foreach view,slow typical fast,build/tributary/views/scan/tributary_$(view).lib)

define scan_views
build/$(1)/scan_views.stamp: FORCE | build/$(1)/6_final.odb $(if $(filter deskew,$(2)),build/tributary/views/scan/checks.txt)
	$$(PYTHON) flow/stamp.py $$@ build/$(1)/6_final.odb build/$(1)/6_final.spef flow/scan_views.tcl flow/views.tcl flow/open.tcl \
	    flow/platform.tcl flow/settings/grid.tcl \
	    $$(foreach stage,synth floorplan place route,flow/settings/$(2)/$$(stage).tcl) constraints/$(2).func.sdc \
	    $(if $(filter deskew,$(2)),$(TRIBUTARY_SCAN_VIEWS))

build/$(1)/views/scan/$(2)_slow.lib: build/$(1)/scan_views.stamp
	mkdir -p build/$(1)/views/scan
	$$(foreach corner,SS TT FF,DESIGN=$(2) BUILD_DIR=build/$(1) VIEW_CORNER=$$(corner) VIEW_SOURCE=6_final \
	    VIEW_DIR=build/$(1)/views/scan $(if $(filter deskew,$(2)),PARTITION_VIEWS=build/tributary/views/scan) \
	    $$(OPENROAD) -log build/$(1)/logs/scan_views_$$(corner).log flow/scan_views.tcl &&) true

build/$(1)/views/scan/$(2)_typical.lib build/$(1)/views/scan/$(2)_fast.lib: build/$(1)/views/scan/$(2)_slow.lib

build/$(1)/views/scan/checks.txt: $$(foreach view,slow typical fast,build/$(1)/views/$(2)_$$(view).lib \
    build/$(1)/views/scan/$(2)_$$(view).lib) scripts/check_handoff.py
	$$(PYTHON) scripts/check_handoff.py enable \
	    $$(foreach view,slow typical fast,build/$(1)/views/scan/$(2)_$$(view).lib) --cell $(2) > $$@.part
	$$(foreach view,slow typical fast,$$(PYTHON) scripts/check_handoff.py functional \
	    build/$(1)/views/$(2)_$$(view).lib build/$(1)/views/scan/$(2)_$$(view).lib --cell $(2) >> $$@.part &&) true
	mv $$@.part $$@
endef
$(eval $(call scan_views,tributary,tributary))
$(foreach level,deskew deskew_reduced deskew_eco1 deskew_reduced_eco1,$(eval $(call scan_views,$(level),deskew)))

build/tributary/early_views.stamp: FORCE | build/tributary/4_cts.odb
	$(PYTHON) flow/stamp.py $@ build/tributary/4_cts.odb flow/views.tcl flow/open.tcl flow/platform.tcl \
	    constraints/tributary.func.sdc

build/tributary/early_views/tributary.lef: build/tributary/early_views.stamp
	mkdir -p build/tributary/early_views
	$(foreach corner,SS TT FF,DESIGN=tributary BUILD_DIR=build/tributary VIEW_CORNER=$(corner) VIEW_SOURCE=4_cts \
	    VIEW_DIR=build/tributary/early_views $(OPENROAD) -log build/tributary/logs/early_views_$(corner).log \
	    flow/views.tcl &&) true

build/tributary/early_views/tributary_slow.lib build/tributary/early_views/tributary_typical.lib \
build/tributary/early_views/tributary_fast.lib build/tributary/early_views/tributary_slow.latency: \
    build/tributary/early_views/tributary.lef

.PHONY: views-tributary views-deskew early-views
views-tributary: build/tributary/views/tributary.lef build/tributary/views/scan/checks.txt ;
views-deskew: build/deskew/views/deskew.lef build/deskew/views/scan/checks.txt ;
early-views: build/tributary/early_views/tributary.lef ;

# TARGETS
.PHONY: synth-% floorplan-% pdn-% place-% cts-% grt-% route-% eco-% final-% gds-% check-% ci-flow early-% ci
synth-%: build/%/1_synth.v ;
floorplan-%: build/%/2_1_floorplan.odb ;
pdn-%: build/%/2_2_pdn.odb ;
place-%: build/%/3_place.odb ;
cts-%: build/%/4_cts.odb ;
grt-%: build/%/5_1_grt.odb ;
route-%: build/%/5_2_route.odb ;
eco-%: build/%/5_3_eco.odb ;
final-%: build/%/6_final.odb build/%/reports/final_func.rpt build/%/reports/final_shift.rpt \
    build/%/reports/clock_regions.rpt ;
gds-%: build/%/6_final.gds ;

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

# A dry run of make signoff writes no verdict and keeps the chain's marker, and each top's sign-off run waits for
# the partition's. Seen failing on the Makefile of bcc6710, whose dry run wrote a PASS verdict for each own check
# and removed the marker, and with the wait below taken out, as it was up to release 1.2.
.PHONY: check-dry-run
check-dry-run:
	mkdir -p build/verdicts build/slots
	touch build/slots/chain.done build/slots/dry_run.mark
	$(MAKE) -n --no-print-directory signoff > build/slots/dry_run.log 2>&1
	written="$$(find build/verdicts build/slots -type f -newer build/slots/dry_run.mark ! -name dry_run.log)"; \
	if [ -n "$$written" ] || [ ! -e build/slots/chain.done ]; then \
	    echo "DRY RUN FAIL: written $$written; marker $$(ls build/slots/chain.done 2>&1)"; exit 1; fi; \
	$(MAKE) -pn --no-print-directory signoff > build/slots/dry_run.db 2>&1
	for verdict in $(TOP_SIGNOFFS); do \
	    grep -Eq "^$$verdict:.* build/verdicts/tributary.signoff( |$$)" build/slots/dry_run.db || \
	    { echo "DRY RUN FAIL: $$verdict does not wait for the partition's sign-off"; exit 1; }; done
	rm -f build/slots/chain.done build/slots/dry_run.mark build/slots/dry_run.db; echo "DRY RUN PASS"

# Checks take the slots first come, first served (flow/slot.py), tried on short sleeps in a folder of their own.
.PHONY: check-slots
check-slots:
	$(PYTHON) flow/test_slot.py

# make signoff's summary passes a set of passing verdicts, an eco1 revision's sign-off among them (a name with a
# digit, which the summary's grep up to runs/033 took for a failure), and fails on tests/cases/verdicts/failing, naming each of
# its four bad verdicts (a failed sign-off and own check, a sign-off line on a check, another level's sign-off)
# and the one whose file is missing.
.PHONY: check-verdict-summary
check-verdict-summary:
	mkdir -p build/checks/verdicts
	$(PYTHON) flow/verdict_summary.py build/checks/verdicts/passing.txt \
	    $(wildcard tests/cases/verdicts/passing/*)
	if $(PYTHON) flow/verdict_summary.py build/checks/verdicts/failing.txt $(wildcard tests/cases/verdicts/failing/*) \
	    tests/cases/verdicts/failing/handoff.check > build/checks/verdicts/failing.log; then \
	    echo "VERDICT SUMMARY FA""IL: the failing set passed"; exit 1; fi
	test "$$(grep -c '^not passed: ' build/checks/verdicts/failing.log)" -eq 5
	echo "VERDICT SUMMARY PASS"

# The test command of the README. The bench reads the model's vectors, so they come first. CI runs nothing
# beside it, so it takes 14 threads. faults plants the top's [[fault]] patches and wants each caught by the bench.
ci: THREADS := 14
ci: vectors check-signals check-dry-run check-slots check-verdict-summary ci-flow build/deskew/1_synth.v
	signoff run signoff/deskew.toml --only lock,design,bench,faults
	signoff run signoff/tributary.toml --only lock,design,bench --out build/signoff/tributary.bench
	signoff run signoff/deskew.toml --only mutants,coverage -j $(THREADS) --out build/signoff/deskew.mutants
	signoff run signoff/tributary.toml --early build/tributary/3_1_place_gp.odb
	signoff run signoff/deskew.toml --early build/deskew/1_synth.v

# SIGN-OFF
# Every level and the reduced revision to GDS and views, the whole sign-off of each configuration and every own
# check, each into a verdict file of its own as soon as its inputs are built, so that make -j runs a level's
# checks while the next one builds. A check that fails is recorded and the rest still run.
CONFIGS := tributary deskew deskew_reduced deskew_eco1 deskew_reduced_eco1
ECO1_REVISIONS := deskew_eco1 deskew_reduced_eco1
OWN_CHECKS := check-four-state check-latency check-scan-shift-tributary check-targets-tributary \
    check-scan-shift-deskew check-targets-deskew check-ir-sum check-flat-timing check-pins \
    check-scan-shift-deskew_reduced check-targets-deskew_reduced check-ir-sum-deskew_reduced \
    check-flat-timing-deskew_reduced check-four-state-eco1 check-latency-eco1 check-pins-eco1 check-frozen-eco1 \
    $(foreach revision,$(ECO1_REVISIONS),check-scan-shift-$(revision) check-targets-$(revision) \
    check-ir-sum-$(revision) check-flat-timing-$(revision)) check-taps handoff
LEVEL_RESULTS = $(foreach level,tributary deskew deskew_reduced $(ECO1_REVISIONS),build/$(level)/6_final.gds \
    build/$(level)/reports/final_func.rpt build/$(level)/reports/final_shift.rpt \
    build/$(level)/reports/clock_regions.rpt) build/tributary/views/tributary.lef build/deskew/views/deskew.lef \
    build/deskew_reduced/views/deskew.lef $(foreach revision,$(ECO1_REVISIONS),build/$(revision)/views/deskew.lef) \
    $(foreach level,tributary deskew deskew_reduced $(ECO1_REVISIONS),build/$(level)/views/scan/checks.txt)
VERDICTS := $(foreach config,$(CONFIGS),build/verdicts/$(config).signoff) \
    $(foreach check,$(OWN_CHECKS),build/verdicts/$(check).check)

build/verdicts/%.signoff: FORCE
	mkdir -p build/verdicts
	$(CHECK) signoff run signoff/$*.toml -j $(THREADS) > build/verdicts/$*.log 2>&1; \
	echo "$*: $$(tail -n 1 build/verdicts/$*.log)" > $@; \
	echo "verdict $$(cat $@)"

# Each verdict prints its line as it is written. make prints every check's recipe, so the recipe holds no literal
# FAIL (FA""IL is the shell's FAIL): a search of make's output for FAIL finds only verdicts that failed.
build/verdicts/%.check: FORCE
	mkdir -p build/verdicts
	if $(CHECK) $(SUBMAKE) -j1 --no-print-directory CHAIN= $* > build/verdicts/$*.log 2>&1; then \
	    result=PASS; else result=FA""IL; fi; \
	echo "$*: $$result" > $@; \
	echo "verdict $$(cat $@)"

# What each verdict reads, so that the check's own make finds it built.
TRIBUTARY_RESULTS := $(filter build/tributary/%,$(LEVEL_RESULTS))
DESKEW_RESULTS := $(filter build/deskew/%,$(LEVEL_RESULTS))
REDUCED_RESULTS := $(filter build/deskew_reduced/%,$(LEVEL_RESULTS))
build/verdicts/tributary.signoff build/verdicts/check-scan-shift-tributary.check \
build/verdicts/check-targets-tributary.check: $(TRIBUTARY_RESULTS)
build/verdicts/deskew.signoff build/verdicts/check-scan-shift-deskew.check build/verdicts/check-targets-deskew.check \
build/verdicts/check-flat-timing.check: $(TRIBUTARY_RESULTS) $(DESKEW_RESULTS)
build/verdicts/deskew_reduced.signoff build/verdicts/check-pins.check \
build/verdicts/check-scan-shift-deskew_reduced.check build/verdicts/check-targets-deskew_reduced.check \
build/verdicts/check-flat-timing-deskew_reduced.check: $(TRIBUTARY_RESULTS) $(DESKEW_RESULTS) $(REDUCED_RESULTS)
build/verdicts/check-ir-sum.check: build/verdicts/tributary.signoff build/verdicts/deskew.signoff
build/verdicts/check-ir-sum-deskew_reduced.check: build/verdicts/tributary.signoff \
    build/verdicts/deskew_reduced.signoff
$(foreach config,$(CONFIGS),build/verdicts/$(config).signoff) build/verdicts/check-four-state.check \
    build/verdicts/check-latency.check: vectors
# A top's run reads the partition's sign-off report under build/signoff/tributary for levels, and the partition's
# own run empties that folder while it runs: in release 1.2 a top's run that started during it failed levels. So
# each top's run waits for the partition's to end.
TOP_SIGNOFFS := $(foreach config,$(filter-out tributary,$(CONFIGS)),build/verdicts/$(config).signoff)
$(TOP_SIGNOFFS): build/verdicts/tributary.signoff

# The eco1 revisions also read their release databases, their patched RTL and its cases' vectors.
ECO1_RESULTS := $(filter $(foreach revision,$(ECO1_REVISIONS),build/$(revision)/%),$(LEVEL_RESULTS))
$(foreach revision,$(ECO1_REVISIONS),build/verdicts/$(revision).signoff build/verdicts/check-scan-shift-$(revision).check \
    build/verdicts/check-targets-$(revision).check build/verdicts/check-flat-timing-$(revision).check) \
build/verdicts/check-pins-eco1.check build/verdicts/check-frozen-eco1.check \
build/verdicts/handoff.check: $(TRIBUTARY_RESULTS) $(DESKEW_RESULTS) \
    $(REDUCED_RESULTS) $(ECO1_RESULTS)
$(foreach revision,$(ECO1_REVISIONS),build/verdicts/check-ir-sum-$(revision).check): \
build/verdicts/check-ir-sum-%.check: build/verdicts/tributary.signoff build/verdicts/%.signoff
$(foreach revision,$(ECO1_REVISIONS),build/verdicts/$(revision).signoff) build/verdicts/check-four-state-eco1.check \
    build/verdicts/check-latency-eco1.check: eco1-rtl eco1-vectors

# The chain has ended once every level's results are built: checks may then take its slot too. A marker of an
# earlier run is removed before make signoff looks at anything, but not by a dry run.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ifeq ($(findstring n,$(firstword -$(MAKEFLAGS))),)
$(shell rm -f build/slots/chain.done)
endif
endif
build/slots/chain.done: $(LEVEL_RESULTS)
	mkdir -p build/slots
	touch $@

# The summary lists every verdict, then names each that did not pass with its log, and then fails.
.PHONY: signoff
signoff: build/slots/chain.done $(VERDICTS)
	$(PYTHON) flow/verdict_summary.py build/verdicts/summary.txt $(VERDICTS)

# OWN CHECKS
.PHONY: check-latency ir-sources check-ir-sum check-flat-timing

# Targets of the final database that signoff does not judge, one line each in build/checks/targets_LEVEL.
check-targets-%: build/%/6_final.odb
	mkdir -p build/checks/targets_$*
	DESIGN=$* BUILD_DIR=build/checks/targets_$* STAGE_DB=$< RESULT=build/checks/targets_$*/result.txt \
	    $(OPENROAD) -log build/checks/targets_$*/check_targets.log flow/check_targets.tcl

# Pin-to-pin latency of each tributary on the RTL, one impulse a bench run.
check-latency:
	$(PYTHON) scripts/check_latency.py tests/cases/latency/impulses.json --taps $(ESTIMATOR_TAPS) \
	    --threads $(THREADS) --out build/checks/latency

# The partition's IR feed points at the top's M6 crossings. The straps are fixed from the grid stage on.
ir-sources: build/tributary/2_2_pdn.odb
	openroad -python -exit -no_splash flow/ir_sources.py $< signoff/tributary.power.toml

# Static drop of both levels from their sign-off reports, summed per rail, and the partition's feed points
# against the final databases and the top's vias.
check-ir-sum:
	$(PYTHON) scripts/check_ir_sum.py --out build/checks/ir_sum

# Setup and hold of deskew with its four partitions, flat in OpenSTA, one session a mode and corner.
check-flat-timing: build/deskew/6_final.v build/tributary/6_final.v build/deskew/views/deskew.lef \
    build/tributary/views/tributary.lef
	$(PYTHON) scripts/check_flat_timing.py --threads $(THREADS) --out build/checks/flat_timing

# Scan shift through every chain of the final netlist. The top is simulated flat with its four partitions.
check-scan-shift-%:
	$(PYTHON) scripts/scan_shift.py $*

# The dual-polarization 16-QAM test signal: clock tone, independence, noise, band edge, skew, mixing and gains.
.PHONY: check-signals bench-qam
check-signals:
	$(PYTHON) scripts/check_signals.py tests/cases/signals/qam.json

# Two automatic updates on the QAM signal, RTL against the model. It stays out of ci and the sign-off's list of
# runs, because the mutant check repeats every run of that list and ci has no time to spare.
bench-qam:
	$(PYTHON) scripts/bench_case.py tests/cases/qam/qam_loop.json --taps $(ESTIMATOR_TAPS) --threads $(THREADS) \
	    --out build/checks/bench_qam

# Four-state run of the RTL from an unknown start, through reset at its minimum length.
.PHONY: check-four-state
check-four-state:
	$(PYTHON) scripts/four_state.py

include flow/handoff.mk
