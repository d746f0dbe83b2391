include tools/tools.mk
include tests/fourstate/fourstate.mk
.DEFAULT_GOAL := all

THREADS ?= 4
export THREADS
OPENROAD ?= openroad
PYTHON ?= python3
STAMP = $(PYTHON) scripts/stamp.py

PART := build/xcorr_part
TOP := build/xcorr_top
RTL := $(sort $(wildcard rtl/*.sv))
FLOW_COMMON := flow/kit.tcl flow/open.tcl

.DELETE_ON_ERROR:
.PHONY: all test FORCE
.PHONY: synth-part synth-top equivalence-part
.PHONY: floorplan-part scan-part grid-part place-global-part place-part picture-part
.PHONY: floorplan-top scan-top grid-top place-global-top place-top picture-top
.PHONY: check-floorplan check-floorplan-top check-floorplan-fault

all: place-part place-top

test:
	bash scripts/ci_checks.sh

# synthesis
$(PART)/synth.stamp: FORCE
	@$(STAMP) $@ $(RTL) constraints/xcorr_part.sdc $(SYNTH_DEPENDS)
$(PART)/synth.v: $(PART)/synth.stamp
	$(call synth_level,xcorr_part)

$(TOP)/synth.stamp: FORCE
	@$(STAMP) $@ $(RTL) constraints/xcorr_top.sdc $(SYNTH_DEPENDS)
$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call synth_level,xcorr_top)

synth-part: $(PART)/synth.v
synth-top: $(TOP)/synth.v

# layout stages, each redone when the content of its inputs changes
pnr = LEVEL=$(1) OUT=build/$(1) NETLIST=build/$(1)/synth.v SDC=constraints/$(1).sdc $(3) \
  $(PNR) flow/$(2).tcl < /dev/null > build/$(1)/$(2).log 2>&1 \
  || { tail -n 30 build/$(1)/$(2).log; exit 1; }

# $(1) level, $(2) its own floorplan and grid scripts, $(3) further inputs,
# $(4) further environment
define level_flow
build/$(1)/1_floorplan.stamp: build/$(1)/synth.v $(3) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) flow/floorplan_$(2).tcl flow/tracks.tcl flow/$(1).tcl $$(FLOW_COMMON)
build/$(1)/1_floorplan.odb: build/$(1)/1_floorplan.stamp
	$$(call pnr,$(1),floorplan_$(2),$(4))

build/$(1)/2_scan.stamp: build/$(1)/1_floorplan.odb FORCE
	@$$(STAMP) $$@ $$< flow/scan.tcl flow/$(1).tcl $$(FLOW_COMMON)
build/$(1)/2_scan.odb: build/$(1)/2_scan.stamp
	$$(call pnr,$(1),scan,$(4))

build/$(1)/3_grid.stamp: build/$(1)/2_scan.odb FORCE
	@$$(STAMP) $$@ $$< flow/grid_$(2).tcl flow/$(1).tcl $$(FLOW_COMMON)
build/$(1)/3_grid.odb: build/$(1)/3_grid.stamp
	$$(call pnr,$(1),grid_$(2),$(4))

build/$(1)/4_1_global.stamp: build/$(1)/3_grid.odb FORCE
	@$$(STAMP) $$@ $$< flow/place_global.tcl flow/$(1).tcl $$(FLOW_COMMON) constraints/$(1).sdc
build/$(1)/4_1_global.odb: build/$(1)/4_1_global.stamp
	$$(call pnr,$(1),place_global,$(4))

build/$(1)/4_2_place.stamp: build/$(1)/4_1_global.odb FORCE
	@$$(STAMP) $$@ $$< flow/place_detail.tcl flow/$(1).tcl $$(FLOW_COMMON) constraints/$(1).sdc
build/$(1)/4_2_place.odb build/$(1)/4_place.def build/$(1)/4_place.v &: build/$(1)/4_2_place.stamp
	$$(call pnr,$(1),place_detail,$(4))

build/$(1)/layout.stamp: build/$(1)/4_place.def FORCE
	@$$(STAMP) $$@ $$< flow/image.tcl flow/$(1).tcl flow/kit.tcl $(3)
build/$(1)/layout.png: build/$(1)/layout.stamp
	LEVEL=$(1) OUT=build/$(1) $(4) QT_QPA_PLATFORM=offscreen $$(OPENROAD) -no_init -exit flow/image.tcl \
	  < /dev/null > build/$(1)/image.log 2>&1 || { tail -n 30 build/$(1)/image.log; exit 1; }
endef

# the partition's early views for the top, from its placement
$(PART)/4_abstract.stamp: $(PART)/4_2_place.odb FORCE
	@$(STAMP) $@ $< flow/abstract.tcl flow/xcorr_part.tcl $(FLOW_COMMON) constraints/xcorr_part.sdc
$(PART)/4_abstract.lef $(PART)/4_abstract.lib &: $(PART)/4_abstract.stamp
	$(call pnr,xcorr_part,abstract)

PART_VIEWS = PART_LEF=$(PART)/4_abstract.lef PART_LIB=$(PART)/4_abstract.lib

$(eval $(call level_flow,xcorr_part,part,,))
$(eval $(call level_flow,xcorr_top,top,$(PART)/4_abstract.lef $(PART)/4_abstract.lib,$(PART_VIEWS)))

floorplan-part: $(PART)/1_floorplan.odb
scan-part: $(PART)/2_scan.odb
grid-part: $(PART)/3_grid.odb
place-global-part: $(PART)/4_1_global.odb
place-part: $(PART)/4_place.def
picture-part: $(PART)/layout.png

floorplan-top: $(TOP)/1_floorplan.odb
scan-top: $(TOP)/2_scan.odb
grid-top: $(TOP)/3_grid.odb
place-global-top: $(TOP)/4_1_global.odb
place-top: $(TOP)/4_place.def
picture-top: $(TOP)/layout.png

# equivalence of the placed netlist
equivalence-part: $(PART)/4_place.v
	$(EQCHECK) xcorr_part $<

# floorplan and scan targets of the placed design
check_floorplan = $(PYTHON) scripts/check_floorplan.py --level $(1) --def $(2) \
  --settings flow/$(1).tcl --kit flow/kit.tcl

check-floorplan: $(PART)/4_place.def
	$(call check_floorplan,xcorr_part,$<)

check-floorplan-top: $(TOP)/4_place.def
	$(PART_VIEWS) $(call check_floorplan,xcorr_top,$<)

# the check must catch an accumulator placed unmirrored
check-floorplan-fault: $(PART)/4_place.def
	mkdir -p $(PART)/fault
	$(PYTHON) scripts/turn_macro.py $< $(PART)/fault/turned.def 'RM_IHPSG13_1P_512x64*' N
	status=0; $(call check_floorplan,xcorr_part,$(PART)/fault/turned.def) > $(PART)/fault/check.log 2>&1 || status=$$?; \
	  cat $(PART)/fault/check.log; \
	  test $$status -eq 1 && grep -q '^MISS orientation' $(PART)/fault/check.log
