# REVISIONS OF THE TOP
# A revision of the top starts from a release database in a folder of its own, which its first stage fills up to
# 5_1_grt.odb, and then runs the base's own route, ECO, final, report and view scripts with BUILD_DIR there. The
# top keeps the name deskew. $(1) is the folder under build.
REVISION_SETTINGS := flow/open.tcl flow/platform.tcl flow/settings/grid.tcl \
    $(foreach stage,synth floorplan place cts route,flow/settings/deskew/$(stage).tcl)
REVISION_INPUTS := $(REVISION_SETTINGS) $(TRIBUTARY_VIEWS) constraints/deskew.func.sdc

define revision_back_end
build/$(1)/detail_route.stamp: FORCE | build/$(1)/5_1_grt.odb
	$$(PYTHON) flow/stamp.py $$@ build/$(1)/5_1_grt.odb $$(REVISION_INPUTS) flow/detail_route.tcl

build/$(1)/5_2_route.odb: build/$(1)/detail_route.stamp
	DESIGN=deskew BUILD_DIR=build/$(1) $$(OPENROAD) -log build/$(1)/logs/5_2_route.log flow/detail_route.tcl

build/$(1)/eco.stamp: FORCE | build/$(1)/5_2_route.odb
	$$(PYTHON) flow/stamp.py $$@ build/$(1)/5_2_route.odb $$(REVISION_INPUTS) flow/settings/deskew/eco.tcl \
	    flow/clock_regions.tcl flow/clock_trunk.tcl flow/clock_balance.tcl flow/extract.tcl flow/eco.tcl \
	    $$(ECO_INPUTS_$(1))

build/$(1)/5_3_eco.odb: build/$(1)/eco.stamp
	DESIGN=deskew BUILD_DIR=build/$(1) STAGE_DB=5_2_route SPEF=build/$(1)/5_2_route.spef $$(OPENROAD) \
	    -log build/$(1)/logs/5_3_extract.log flow/extract.tcl
	DESIGN=deskew BUILD_DIR=build/$(1) KEEP_LAYOUT=1 $$(ECO_ENV_$(1)) $$(OPENROAD) -log build/$(1)/logs/5_3_eco.log \
	    $$(or $$(ECO_SCRIPT_$(1)),flow/eco.tcl)

# ECO_SCRIPT_$(1) may replace flow/eco.tcl in a revision's routed ECO, and FINAL_INPUTS_$(1) and FINAL_AFTER_$(1)
# may add inputs and a step to its final stage.
build/$(1)/final.stamp: FORCE | build/$(1)/5_3_eco.odb
	$$(PYTHON) flow/stamp.py $$@ build/$(1)/5_3_eco.odb $$(REVISION_INPUTS) flow/final.tcl $$(FINAL_INPUTS_$(1))

build/$(1)/6_final.odb: build/$(1)/final.stamp
	DESIGN=deskew BUILD_DIR=build/$(1) $$(OPENROAD) -log build/$(1)/logs/6_final.log flow/final.tcl
	$$(FINAL_AFTER_$(1))

build/$(1)/6_final.def build/$(1)/6_final.v build/$(1)/6_final.spef: build/$(1)/6_final.odb ;

build/$(1)/reports/final_func.rpt: build/$(1)/6_final.odb flow/final_report.tcl constraints/deskew.func.sdc
	DESIGN=deskew BUILD_DIR=build/$(1) MODE=func $$(OPENROAD) -log build/$(1)/logs/6_report_func.log flow/final_report.tcl

build/$(1)/reports/final_shift.rpt: build/$(1)/6_final.odb flow/final_report.tcl constraints/deskew.shift.sdc
	DESIGN=deskew BUILD_DIR=build/$(1) MODE=shift $$(OPENROAD) -log build/$(1)/logs/6_report_shift.log flow/final_report.tcl

build/$(1)/reports/clock_regions.rpt: build/$(1)/6_final.odb flow/clock_report.tcl constraints/deskew.func.sdc
	$$(foreach corner,SS TT FF,DESIGN=deskew BUILD_DIR=build/$(1) CORNER=$$(corner) STAGE_DB=$$< \
	    SPEF=build/$(1)/6_final.spef REPORT=build/$(1)/reports/clock_regions_$$(corner).rpt $$(OPENROAD) \
	    -log build/$(1)/logs/clock_regions_$$(corner).log flow/clock_report.tcl &&) true
	cat $$(foreach corner,SS TT FF,build/$(1)/reports/clock_regions_$$(corner).rpt) > $$@

# GDS
# The top cell keeps the name deskew and takes the base's partition layout.
build/$(1)/6_final.gds: build/$(1)/6_final.odb build/tributary/6_final.gds
	$$(call stream_gds,$(1),deskew)

# VIEWS
build/$(1)/views.stamp: FORCE | build/$(1)/6_final.odb
	$$(PYTHON) flow/stamp.py $$@ build/$(1)/6_final.odb build/$(1)/6_final.spef flow/views.tcl flow/view_sdc.tcl \
	    flow/open.tcl flow/platform.tcl constraints/deskew.func.sdc constraints/deskew.shift.sdc

build/$(1)/views/deskew.lef: build/$(1)/views.stamp
	mkdir -p build/$(1)/views
	$$(foreach corner,SS TT FF,DESIGN=deskew BUILD_DIR=build/$(1) VIEW_CORNER=$$(corner) VIEW_SOURCE=6_final \
	    VIEW_DIR=build/$(1)/views $$(OPENROAD) -log build/$(1)/logs/views_$$(corner).log flow/views.tcl &&) true
	$$(foreach mode,func shift,DESIGN=deskew BUILD_DIR=build/$(1) MODE=$$(mode) VIEW_DIR=build/$(1)/views \
	    $$(OPENROAD) -log build/$(1)/logs/views_$$(mode).log flow/view_sdc.tcl &&) true
	$$(foreach view,slow typical fast,cp build/$(1)/6_final.spef build/$(1)/views/deskew_$$(view).spef &&) true
	cp build/$(1)/6_final.v build/$(1)/views/deskew.v

build/$(1)/views/deskew_slow.lib build/$(1)/views/deskew_typical.lib build/$(1)/views/deskew_fast.lib \
build/$(1)/views/deskew_slow.latency build/$(1)/views/deskew.v: build/$(1)/views/deskew.lef

.PHONY: $(1) views-$(1)
$(1): build/$(1)/6_final.gds build/$(1)/views/deskew.lef build/$(1)/views/scan/checks.txt \
    build/$(1)/reports/final_func.rpt build/$(1)/reports/final_shift.rpt build/$(1)/reports/clock_regions.rpt ;
views-$(1): build/$(1)/views/deskew.lef build/$(1)/views/scan/checks.txt ;

# OWN CHECKS
# The base's checks on the revision's folder, each writing to build/checks/NAME_$(1).
.PHONY: check-ir-sum-$(1) check-flat-timing-$(1) check-scan-shift-$(1)

check-ir-sum-$(1):
	$$(PYTHON) scripts/check_ir_sum.py --top $(1) --top-database build/$(1)/6_final.odb \
	    --out build/checks/ir_sum_$(1)

check-flat-timing-$(1): build/$(1)/6_final.v build/$(1)/views/deskew.lef build/tributary/6_final.v \
    build/tributary/views/tributary.lef
	$$(PYTHON) scripts/check_flat_timing.py --top-netlist build/$(1)/6_final.v --top-views build/$(1)/views \
	    --threads $$(THREADS) --out build/checks/flat_timing_$(1)

check-scan-shift-$(1):
	$$(PYTHON) scripts/scan_shift.py deskew --netlist build/$(1)/6_final.v --out build/checks/scan_shift_$(1)
endef
