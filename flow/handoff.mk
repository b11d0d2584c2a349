# HAND-OFF
# Each revision gets a folder under build/handoff, filled from its final database, its GDS and its views. The base
# takes them from the rules above, every other revision from its own stage. A view that is missing stops the
# target.
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_PARTITIONS := tributary

# $(1) is the revision's folder under build, $(2) the cell name that its views carry.
# The abstract comes first: where a revision's stage has not run, make stops on its missing views before the
# generic stage rules above take up its database.
define handoff_revision
HANDOFF_FILES_$(1) := $$(addprefix build/handoff/$(1)/,$(1).lef $(1).gds \
    $$(foreach corner,$$(HANDOFF_CORNERS),$(1)_$$(corner).lib) $(1).v \
    $$(foreach corner,$$(HANDOFF_CORNERS),$(1)_$$(corner).spef) $$(foreach mode,$$(HANDOFF_MODES),$(1).$$(mode).sdc) \
    $(1).pins.csv README)
HANDOFF_SOURCES_$(1) := build/$(1)/6_final.odb build/$(1)/6_final.gds $$(addprefix build/$(1)/views/,$(2).lef \
    $$(foreach corner,$$(HANDOFF_CORNERS),scan/$(2)_$$(corner).lib $(2)_$$(corner).spef) $(2).v \
    $$(foreach mode,$$(HANDOFF_MODES),$(2).$$(mode).sdc))

# The views stage writes these beside the abstract.
$$(foreach corner,$$(HANDOFF_CORNERS),build/$(1)/views/$(2)_$$(corner).spef) \
$$(foreach mode,$$(HANDOFF_MODES),build/$(1)/views/$(2).$$(mode).sdc): build/$(1)/views/$(2).lef

build/handoff/$(1)/$(1).lef: build/$(1)/views/$(2).lef
	mkdir -p $$(@D)
	cp $$< $$@

build/handoff/$(1)/$(1).gds: build/$(1)/6_final.gds scripts/check_handoff.py
	mkdir -p $$(@D)
	$$(PYTHON_EXE) scripts/check_handoff.py gds $$< --top $(2) $$(addprefix --partition ,$$(HANDOFF_PARTITIONS))
	cp $$< $$@

# The Liberty views are those with scan_en timed, so that mode shift at the chip times the enable.
$$(foreach corner,$$(HANDOFF_CORNERS),build/handoff/$(1)/$(1)_$$(corner).lib) &: \
    $$(foreach corner,$$(HANDOFF_CORNERS),build/$(1)/views/scan/$(2)_$$(corner).lib) build/$(1)/views/scan/checks.txt \
    scripts/check_handoff.py
	mkdir -p $$(@D)
	$$(PYTHON) scripts/check_handoff.py liberty $$(filter %.lib,$$^) --cell $(2)
	$$(foreach corner,$$(HANDOFF_CORNERS),cp build/$(1)/views/scan/$(2)_$$(corner).lib build/handoff/$(1)/$(1)_$$(corner).lib &&) true

build/handoff/$(1)/$(1).v: build/$(1)/views/$(2).v
	mkdir -p $$(@D)
	cp $$< $$@

# ASAP7 has one extraction rule set, so every corner's file is the same extraction, as the folder's README says.
$$(foreach corner,$$(HANDOFF_CORNERS),build/handoff/$(1)/$(1)_$$(corner).spef) &: \
    $$(foreach corner,$$(HANDOFF_CORNERS),build/$(1)/views/$(2)_$$(corner).spef)
	mkdir -p $$(@D)
	$$(foreach corner,$$(filter-out slow,$$(HANDOFF_CORNERS)),cmp build/$(1)/views/$(2)_slow.spef \
	    build/$(1)/views/$(2)_$$(corner).spef &&) true
	$$(foreach corner,$$(HANDOFF_CORNERS),cp build/$(1)/views/$(2)_$$(corner).spef build/handoff/$(1)/$(1)_$$(corner).spef &&) true

$$(foreach mode,$$(HANDOFF_MODES),build/handoff/$(1)/$(1).$$(mode).sdc): build/handoff/$(1)/$(1).%.sdc: \
    build/$(1)/views/$(2).%.sdc
	mkdir -p $$(@D)
	cp $$< $$@

# The pin list is read from the final database but follows the abstract, which the views stage writes from it.
# Named as a prerequisite here, the top's database was remade by GNU make 4.4 for "unknown reasons", because of
# the order-only line on the top's stamps.
build/handoff/$(1)/$(1).pins.csv: build/$(1)/views/$(2).lef flow/pin_list.py
	mkdir -p $$(@D)
	$$(OPENROAD) -python flow/pin_list.py build/$(1)/6_final.odb $$@

build/handoff/$(1)/README: flow/handoff_readme.txt
	mkdir -p $$(@D)
	sed -e 's/@REVISION@/$(1)/g' -e 's/@CELL@/$(2)/g' $$< > $$@

# Under .SECONDARY, make passes over a deleted view once its copy exists, so the sources are checked as well.
# Every delivered Liberty view must carry the setup and hold of scan_en.
.PHONY: handoff-$(1)
handoff-$(1): $$(HANDOFF_FILES_$(1))
	$$(PYTHON) scripts/check_handoff.py folder build/handoff/$(1) $$(notdir $$^) --sources $$(HANDOFF_SOURCES_$(1))
	$$(PYTHON) scripts/check_handoff.py enable $$(filter %.lib,$$^) --cell $(2)
endef

$(eval $(call handoff_revision,deskew,deskew))
$(eval $(call handoff_revision,deskew_reduced,deskew))
$(eval $(call handoff_revision,deskew_eco1,deskew))
$(eval $(call handoff_revision,deskew_reduced_eco1,deskew))

.PHONY: handoff
handoff: handoff-deskew handoff-deskew_reduced handoff-deskew_eco1 handoff-deskew_reduced_eco1
