# REDUCED OUTLINE
# The reduced revision starts from the base top's final database, gives up the north strip in flow/reduce.tcl,
# and then runs the base's own route, ECO, final and view scripts with BUILD_DIR in its own folder.
REDUCED := build/deskew_reduced
REDUCED_BASE := build/deskew/6_final.odb
REDUCED_RUN := DESIGN=deskew BUILD_DIR=$(REDUCED)
REDUCED_STRIP_UM := 19.224
REDUCED_SETTINGS := flow/open.tcl flow/platform.tcl flow/settings/grid.tcl \
    $(foreach stage,synth floorplan place cts route,flow/settings/deskew/$(stage).tcl)
REDUCED_INPUTS := $(REDUCED_SETTINGS) $(TRIBUTARY_VIEWS) constraints/deskew.func.sdc

# The cut waits for the base top's GDS, reports and views as well, which take the chain's slot for a few minutes
# and which the top's checks read: taken first, they let those checks run beside the reduced revision's chain.
REDUCED_AFTER := build/deskew/6_final.gds build/deskew/reports/final_func.rpt build/deskew/reports/final_shift.rpt \
    build/deskew/reports/clock_regions.rpt build/deskew/views/deskew.lef

$(REDUCED)/reduce.stamp: FORCE | $(REDUCED_BASE) $(TRIBUTARY_VIEWS) $(REDUCED_AFTER)
	$(PYTHON) flow/stamp.py $@ $(REDUCED_BASE) $(REDUCED_INPUTS) flow/reduce.tcl

$(REDUCED)/5_1_grt.odb: $(REDUCED)/reduce.stamp
	mkdir -p $(REDUCED)/reports $(REDUCED)/logs
	$(REDUCED_RUN) BASE_DB=$(REDUCED_BASE) $(OPENROAD) -log $(REDUCED)/logs/5_1_grt.log flow/reduce.tcl

$(REDUCED)/detail_route.stamp: FORCE | $(REDUCED)/5_1_grt.odb
	$(PYTHON) flow/stamp.py $@ $(REDUCED)/5_1_grt.odb $(REDUCED_INPUTS) flow/detail_route.tcl

$(REDUCED)/5_2_route.odb: $(REDUCED)/detail_route.stamp
	$(REDUCED_RUN) $(OPENROAD) -log $(REDUCED)/logs/5_2_route.log flow/detail_route.tcl

$(REDUCED)/eco.stamp: FORCE | $(REDUCED)/5_2_route.odb
	$(PYTHON) flow/stamp.py $@ $(REDUCED)/5_2_route.odb $(REDUCED_INPUTS) flow/settings/deskew/eco.tcl \
	    flow/clock_regions.tcl flow/clock_trunk.tcl flow/clock_balance.tcl flow/extract.tcl flow/eco.tcl

$(REDUCED)/5_3_eco.odb: $(REDUCED)/eco.stamp
	$(REDUCED_RUN) STAGE_DB=5_2_route SPEF=$(REDUCED)/5_2_route.spef $(OPENROAD) \
	    -log $(REDUCED)/logs/5_3_extract.log flow/extract.tcl
	$(REDUCED_RUN) KEEP_LAYOUT=1 $(OPENROAD) -log $(REDUCED)/logs/5_3_eco.log flow/eco.tcl

$(REDUCED)/final.stamp: FORCE | $(REDUCED)/5_3_eco.odb
	$(PYTHON) flow/stamp.py $@ $(REDUCED)/5_3_eco.odb $(REDUCED_INPUTS) flow/final.tcl

$(REDUCED)/6_final.odb: $(REDUCED)/final.stamp
	$(REDUCED_RUN) $(OPENROAD) -log $(REDUCED)/logs/6_final.log flow/final.tcl

$(REDUCED)/6_final.def $(REDUCED)/6_final.v $(REDUCED)/6_final.spef: $(REDUCED)/6_final.odb ;

$(REDUCED)/reports/final_func.rpt: $(REDUCED)/6_final.odb flow/final_report.tcl constraints/deskew.func.sdc
	$(REDUCED_RUN) MODE=func $(OPENROAD) -log $(REDUCED)/logs/6_report_func.log flow/final_report.tcl

$(REDUCED)/reports/final_shift.rpt: $(REDUCED)/6_final.odb flow/final_report.tcl constraints/deskew.shift.sdc
	$(REDUCED_RUN) MODE=shift $(OPENROAD) -log $(REDUCED)/logs/6_report_shift.log flow/final_report.tcl

$(REDUCED)/reports/clock_regions.rpt: $(REDUCED)/6_final.odb flow/clock_report.tcl constraints/deskew.func.sdc
	$(foreach corner,SS TT FF,$(REDUCED_RUN) CORNER=$(corner) STAGE_DB=$< SPEF=$(REDUCED)/6_final.spef \
	    REPORT=$(REDUCED)/reports/clock_regions_$(corner).rpt $(OPENROAD) -log $(REDUCED)/logs/clock_regions_$(corner).log \
	    flow/clock_report.tcl &&) true
	cat $(foreach corner,SS TT FF,$(REDUCED)/reports/clock_regions_$(corner).rpt) > $@

# GDS
# The top cell keeps the name deskew and takes the base's partition layout.
$(REDUCED)/6_final.gds: $(REDUCED)/6_final.odb build/tributary/6_final.gds
	$(call stream_gds,deskew_reduced,deskew)

# VIEWS
$(REDUCED)/views.stamp: FORCE | $(REDUCED)/6_final.odb
	$(PYTHON) flow/stamp.py $@ $(REDUCED)/6_final.odb $(REDUCED)/6_final.spef flow/views.tcl flow/view_sdc.tcl \
	    flow/open.tcl flow/platform.tcl constraints/deskew.func.sdc constraints/deskew.shift.sdc

$(REDUCED)/views/deskew.lef: $(REDUCED)/views.stamp
	mkdir -p $(REDUCED)/views
	$(foreach corner,SS TT FF,$(REDUCED_RUN) VIEW_CORNER=$(corner) VIEW_SOURCE=6_final VIEW_DIR=$(REDUCED)/views \
	    $(OPENROAD) -log $(REDUCED)/logs/views_$(corner).log flow/views.tcl &&) true
	$(foreach mode,func shift,$(REDUCED_RUN) MODE=$(mode) VIEW_DIR=$(REDUCED)/views \
	    $(OPENROAD) -log $(REDUCED)/logs/views_$(mode).log flow/view_sdc.tcl &&) true
	$(foreach view,slow typical fast,cp $(REDUCED)/6_final.spef $(REDUCED)/views/deskew_$(view).spef &&) true
	cp $(REDUCED)/6_final.v $(REDUCED)/views/deskew.v

$(REDUCED)/views/deskew_slow.lib $(REDUCED)/views/deskew_typical.lib $(REDUCED)/views/deskew_fast.lib \
$(REDUCED)/views/deskew_slow.latency $(REDUCED)/views/deskew.v: $(REDUCED)/views/deskew.lef

# TARGETS
# The stage targets of the Makefile serve this folder too (route-deskew_reduced, eco-deskew_reduced and so on).
.PHONY: reduced views-deskew_reduced check-pins
reduced: $(REDUCED)/6_final.gds $(REDUCED)/views/deskew.lef $(REDUCED)/reports/final_func.rpt \
    $(REDUCED)/reports/final_shift.rpt $(REDUCED)/reports/clock_regions.rpt ;
views-deskew_reduced: $(REDUCED)/views/deskew.lef ;

# Every pin of the two final databases: west, east, south and supply pins unchanged, north pins and the north
# edge exactly the strip lower.
check-pins: $(REDUCED_BASE) $(REDUCED)/6_final.odb
	openroad -python -exit -no_splash scripts/compare_pins.py $(REDUCED_BASE) $(REDUCED)/6_final.odb \
	    --strip-um $(REDUCED_STRIP_UM)

# OWN CHECKS
# The base's checks on the reduced folder. The top keeps the name deskew, so each check takes the folder's files
# by option, and writes to build/checks/NAME_deskew_reduced.
.PHONY: check-targets-deskew_reduced check-ir-sum-deskew_reduced check-flat-timing-deskew_reduced \
    check-scan-shift-deskew_reduced

# The targets of the base's north strip are listed as not judged, and the die targets are added.
check-targets-deskew_reduced: $(REDUCED)/6_final.odb
	mkdir -p build/checks/targets_deskew_reduced
	DESIGN=deskew REVISION=reduced BUILD_DIR=build/checks/targets_deskew_reduced STAGE_DB=$< \
	    RESULT=build/checks/targets_deskew_reduced/result.txt \
	    $(OPENROAD) -log build/checks/targets_deskew_reduced/check_targets.log flow/check_targets.tcl

check-ir-sum-deskew_reduced:
	$(PYTHON) scripts/check_ir_sum.py --top deskew_reduced --top-database $(REDUCED)/6_final.odb \
	    --out build/checks/ir_sum_deskew_reduced

check-flat-timing-deskew_reduced: $(REDUCED)/6_final.v $(REDUCED)/views/deskew.lef build/tributary/6_final.v \
    build/tributary/views/tributary.lef
	$(PYTHON) scripts/check_flat_timing.py --top-netlist $(REDUCED)/6_final.v --top-views $(REDUCED)/views \
	    --threads $(THREADS) --out build/checks/flat_timing_deskew_reduced

check-scan-shift-deskew_reduced:
	$(PYTHON) scripts/scan_shift.py deskew --netlist $(REDUCED)/6_final.v --out build/checks/scan_shift_deskew_reduced
