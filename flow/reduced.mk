# REDUCED OUTLINE
# The reduced revision starts from the base top's final database, gives up the north strip in flow/reduce.tcl,
# and then runs the back end of flow/revision.mk in its own folder.
REDUCED := build/deskew_reduced
REDUCED_BASE := build/deskew/6_final.odb
REDUCED_RUN := DESIGN=deskew BUILD_DIR=$(REDUCED)
REDUCED_STRIP_UM := 19.224
REDUCED_INPUTS := $(REVISION_INPUTS)

# The cut waits for the base top's GDS, reports and views as well, which take the chain's slot for a few minutes
# and which the top's checks read: taken first, they let those checks run beside the reduced revision's chain.
REDUCED_AFTER := build/deskew/6_final.gds build/deskew/reports/final_func.rpt build/deskew/reports/final_shift.rpt \
    build/deskew/reports/clock_regions.rpt build/deskew/views/deskew.lef

$(REDUCED)/reduce.stamp: FORCE | $(REDUCED_BASE) $(TRIBUTARY_VIEWS) $(REDUCED_AFTER)
	$(PYTHON) flow/stamp.py $@ $(REDUCED_BASE) $(REDUCED_INPUTS) flow/reduce.tcl

$(REDUCED)/5_1_grt.odb: $(REDUCED)/reduce.stamp
	mkdir -p $(REDUCED)/reports $(REDUCED)/logs
	$(REDUCED_RUN) BASE_DB=$(REDUCED_BASE) $(OPENROAD) -log $(REDUCED)/logs/5_1_grt.log flow/reduce.tcl

$(eval $(call revision_back_end,deskew_reduced))

# TARGETS
# The stage targets of the Makefile serve this folder too (route-deskew_reduced, eco-deskew_reduced and so on).
.PHONY: reduced check-pins
reduced: deskew_reduced ;

# Every pin of the two final databases: west, east, south and supply pins unchanged, north pins and the north
# edge exactly the strip lower.
check-pins: $(REDUCED_BASE) $(REDUCED)/6_final.odb
	openroad -python -exit -no_splash scripts/compare_pins.py $(REDUCED_BASE) $(REDUCED)/6_final.odb \
	    --strip-um $(REDUCED_STRIP_UM)

# OWN CHECKS
# The base's checks on the reduced folder. The top keeps the name deskew, so each check takes the folder's files
# by option, and writes to build/checks/NAME_deskew_reduced.
.PHONY: check-targets-deskew_reduced

# The targets of the base's north strip are listed as not judged, and the die targets are added.
check-targets-deskew_reduced: $(REDUCED)/6_final.odb
	mkdir -p build/checks/targets_deskew_reduced
	DESIGN=deskew REVISION=reduced BUILD_DIR=build/checks/targets_deskew_reduced STAGE_DB=$< \
	    RESULT=build/checks/targets_deskew_reduced/result.txt \
	    $(OPENROAD) -log build/checks/targets_deskew_reduced/check_targets.log flow/check_targets.tcl
