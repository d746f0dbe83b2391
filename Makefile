include tools/tools.mk
include tests/fourstate/fourstate.mk
include scripts/signoff_extra/checks.mk
include scripts/signoff_extra/supply.mk
include scripts/signoff_extra/decks.mk
.DEFAULT_GOAL := all

THREADS ?= 4
export THREADS
OPENROAD ?= openroad
PYTHON ?= python3
STAMP = $(PYTHON) scripts/stamp.py

PART := build/xcorr_part
TOP := build/xcorr_top
RTL := $(sort $(wildcard rtl/*.sv))
FLOW_COMMON := flow/kit.tcl flow/open.tcl scripts/spef_corner.py $(ROUTER_OPTIONS_HOOK)

.DELETE_ON_ERROR:
.PHONY: all test FORCE
.PHONY: synth-part synth-top activity equivalence-part
.PHONY: floorplan-part scan-part grid-part spares-part place-global-part place-part picture-part
.PHONY: floorplan-top scan-top grid-top spares-top place-global-top place-top picture-top
.PHONY: cts-part decap-part route-part eco-part views-part report-part gds-part final-part
.PHONY: cts-top decap-top route-top eco-top report-top gds-top final-top picture-routed-part picture-routed-top
.PHONY: check-floorplan check-floorplan-top check-floorplan-fault check-floorplan-spares-fault

all: final-part final-top

# every level from the netlists to GDS, then the whole sign-off of each level
# and the project's own checks
.PHONY: signoff
# RECORD=1 writes each level's figures to runs/signoff.csv
signoff: final-part final-top
	SIGNOFF_RECORD=$(RECORD) bash scripts/signoff_all.sh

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

# Workload activity of the synthesized netlists, which the decoupling stage
# weighs the cells by. It dumps the top and u_part0 over the streaming window
# of an RTL run, and the netlist run must count the same ingress samples at
# the window's ends.
ACTIVITY := build/activity
$(ACTIVITY).stamp: $(PART)/synth.v $(TOP)/synth.v FORCE
	@$(STAMP) $@ $(PART)/synth.v $(TOP)/synth.v $(RTL) tb/xcorr_tb.sv $(wildcard tb/*.svh) $(wildcard tests/cases/workload.*) \
	  $(EXTRA)/activity_window.sv $(EXTRA)/em.py $(EXTRA)/netlists.py $(GATESIM_CELLS)

$(ACTIVITY)/done: $(ACTIVITY).stamp
	$(call workload_window,$(@D),--inputs synthesized,+activity_first_part)
	grep -h '^FIGURE activity_samples' $(@D)/count.log > $(@D)/samples_rtl.txt
	grep -h '^FIGURE activity_samples' $(@D)/workload.log > $(@D)/samples_netlist.txt
	cmp $(@D)/samples_rtl.txt $(@D)/samples_netlist.txt
	grep -h '^FIGURE activity' $(@D)/workload.log
	touch $@

activity: $(ACTIVITY)/done

# steps of the router's own, which the stages skip where the hooks are unset
PNR_HOOKS = EXTRACTION_HOOK=$(EXTRACTION_HOOK) ROUTE_REPAIR_HOOK=$(ROUTE_REPAIR_HOOK) \
  ROUTER_OPTIONS_HOOK=$(ROUTER_OPTIONS_HOOK)

# layout stages, each redone when the content of its inputs changes
pnr = LEVEL=$(1) OUT=build/$(1) NETLIST=build/$(1)/synth.v SDC=constraints/$(1).sdc $(PNR_HOOKS) $(3) \
  $(PNR) flow/$(2).tcl < /dev/null > build/$(1)/$(2)$(4).log 2>&1 \
  || { tail -n 30 build/$(1)/$(2)$(4).log; exit 1; }

# corners of the reports and of the partition's timing views
CORNERS := slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C

# GDS from the routed DEF, with the kit's drawn cells and SRAMs
KLAYOUT ?= klayout
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LAYER_MAP := $(PLATFORM)/sg13g2.map
SRAM_MASTERS := RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
GDS_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach master,$(SRAM_MASTERS),$(firstword $(wildcard $(PLATFORM)/lef/$(master).lef) $(KIT)/sg13g2_sram/lef/$(master).lef))
GDS_CELLS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach master,$(SRAM_MASTERS),$(KIT)/sg13g2_sram/gds/$(master).gds)

# $(1) level, $(2) its own floorplan and grid scripts, $(3) further inputs,
# $(4) further environment, $(5) and $(6) LEF and GDS of its blocks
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

build/$(1)/3_1_spares.stamp: build/$(1)/3_grid.odb FORCE
	@$$(STAMP) $$@ $$< flow/spares.tcl flow/$(1).tcl $$(FLOW_COMMON)
build/$(1)/3_1_spares.odb build/$(1)/spares.rpt &: build/$(1)/3_1_spares.stamp
	$$(call pnr,$(1),spares,$(4))

build/$(1)/4_1_global.stamp: build/$(1)/3_1_spares.odb FORCE
	@$$(STAMP) $$@ $$< flow/place_global.tcl flow/$(1).tcl $$(FLOW_COMMON) constraints/$(1).sdc
build/$(1)/4_1_global.odb: build/$(1)/4_1_global.stamp
	$$(call pnr,$(1),place_global,$(4))

build/$(1)/4_2_stitch.stamp: build/$(1)/4_1_global.odb FORCE
	@$$(STAMP) $$@ $$< flow/stitch.tcl flow/$(1).tcl $$(FLOW_COMMON)
build/$(1)/4_2_stitch.odb: build/$(1)/4_2_stitch.stamp
	$$(call pnr,$(1),stitch,$(4))

build/$(1)/4_3_place.stamp: build/$(1)/4_2_stitch.odb FORCE
	@$$(STAMP) $$@ $$< flow/place_detail.tcl flow/$(1).tcl $$(FLOW_COMMON) constraints/$(1).sdc
build/$(1)/4_3_place.odb build/$(1)/4_place.def build/$(1)/4_place.v &: build/$(1)/4_3_place.stamp
	$$(call pnr,$(1),place_detail,$(4))

build/$(1)/5_cts.stamp: build/$(1)/4_3_place.odb FORCE
	@$$(STAMP) $$@ $$< flow/cts.tcl flow/$(1).tcl $$(FLOW_COMMON) constraints/$(1).sdc $(3) $$(EXTRACTION_HOOK)
build/$(1)/5_cts.odb: build/$(1)/5_cts.stamp
	$$(call pnr,$(1),cts,$(4))

build/$(1)/5_1_decap.stamp: build/$(1)/5_cts.odb $(ACTIVITY)/done FORCE
	@$$(STAMP) $$@ $$< $(ACTIVITY).stamp flow/decap.tcl flow/$(1).tcl $$(FLOW_COMMON) constraints/$(1).sdc $(3) \
	  $$(EXTRACTION_HOOK) $$(ACTIVITY_HOOK)
build/$(1)/5_1_decap.odb: build/$(1)/5_1_decap.stamp
	$$(call pnr,$(1),decap,ACTIVITY_HOOK=$$(ACTIVITY_HOOK) ACTIVITY_VCD=$(ACTIVITY)/workload.vcd $(4))

build/$(1)/6_1_groute.stamp: build/$(1)/5_1_decap.odb FORCE
	@$$(STAMP) $$@ $$< flow/groute.tcl flow/timing.tcl flow/$(1).tcl $$(FLOW_COMMON) constraints/$(1).sdc $(3) \
	  $$(EXTRACTION_HOOK)
build/$(1)/6_1_groute.odb: build/$(1)/6_1_groute.stamp
	$$(call pnr,$(1),groute,$(4))

build/$(1)/6_2_route.stamp: build/$(1)/6_1_groute.odb FORCE
	@$$(STAMP) $$@ $$< flow/route.tcl flow/timing.tcl flow/$(1).tcl $$(FLOW_COMMON) constraints/$(1).sdc $(3) \
	  $$(EXTRACTION_HOOK) $$(ROUTE_REPAIR_HOOK)
build/$(1)/6_2_route.odb: build/$(1)/6_2_route.stamp
	$$(call pnr,$(1),route,$(4))

build/$(1)/6_3_eco.stamp: build/$(1)/6_2_route.odb FORCE
	@$$(STAMP) $$@ $$< flow/eco.tcl flow/$(1).tcl $$(FLOW_COMMON) constraints/$(1).sdc $(3) $$(EXTRACTION_HOOK)
build/$(1)/final.odb build/$(1)/final.def build/$(1)/final.v build/$(1)/6_3_eco.rpt &: build/$(1)/6_3_eco.stamp
	$$(call pnr,$(1),eco,$(4))

build/$(1)/report.stamp: build/$(1)/final.odb FORCE
	@$$(STAMP) $$@ $$< flow/report.tcl flow/$(1).tcl $$(FLOW_COMMON) constraints/$(1).sdc $(3)
build/$(1)/report.done: build/$(1)/report.stamp
	$$(foreach corner,$$(CORNERS),$$(call pnr,$(1),report,CORNER=$$(corner) $(4),_$$(corner)) &&) touch $$@

build/$(1)/final.gds: build/$(1)/final.def scripts/stream_gds.py $(3)
	$$(KLAYOUT) -zz -r scripts/stream_gds.py -rd design=$(1) -rd def_file=$$< -rd out=$$@ \
	  -rd layer_map=$$(LAYER_MAP) -rd lefs="$$(GDS_LEFS) $(5)" -rd gds="$$(GDS_CELLS) $(6)" \
	  < /dev/null > build/$(1)/gds.log 2>&1 || { tail -n 30 build/$(1)/gds.log; exit 1; }

build/$(1)/routed.png: build/$(1)/final.def flow/image_routed.tcl
	LEVEL=$(1) OUT=build/$(1) $(4) QT_QPA_PLATFORM=offscreen $$(OPENROAD) -no_init -exit flow/image_routed.tcl \
	  < /dev/null > build/$(1)/image_routed.log 2>&1 || { tail -n 30 build/$(1)/image_routed.log; exit 1; }

build/$(1)/layout.stamp: build/$(1)/4_place.def FORCE
	@$$(STAMP) $$@ $$< flow/image.tcl flow/$(1).tcl flow/kit.tcl $(3)
build/$(1)/layout.png: build/$(1)/layout.stamp
	LEVEL=$(1) OUT=build/$(1) $(4) QT_QPA_PLATFORM=offscreen $$(OPENROAD) -no_init -exit flow/image.tcl \
	  < /dev/null > build/$(1)/image.log 2>&1 || { tail -n 30 build/$(1)/image.log; exit 1; }
endef

# the partition's final views, one session a corner
PART_LEF := $(PART)/xcorr_part.lef
PART_LIBS := $(foreach corner,$(CORNERS),$(PART)/xcorr_part_$(corner).lib)
$(PART)/views.stamp: $(PART)/final.odb FORCE
	@$(STAMP) $@ $< flow/views.tcl flow/xcorr_part.tcl $(FLOW_COMMON) constraints/xcorr_part.sdc
PART_LATENCY := $(PART)/xcorr_part_slow_1p08V_125C.latency
$(PART_LEF) $(PART_LIBS) $(PART_LATENCY) &: $(PART)/views.stamp
	$(foreach corner,$(CORNERS),$(call pnr,xcorr_part,views,CORNER=$(corner),_$(corner)) &&) true

PART_VIEWS = PART_LEF=$(PART_LEF) PART_LIB=$(PART)/xcorr_part_slow_1p08V_125C.lib PART_LATENCY=$(PART_LATENCY)

$(eval $(call level_flow,xcorr_part,part,,))
$(eval $(call level_flow,xcorr_top,top,$(PART_LEF) $(PART_LIBS) $(PART_LATENCY),$(PART_VIEWS),$(PART_LEF),$(PART)/final.gds))

floorplan-part: $(PART)/1_floorplan.odb
scan-part: $(PART)/2_scan.odb
grid-part: $(PART)/3_grid.odb
spares-part: $(PART)/3_1_spares.odb
place-global-part: $(PART)/4_1_global.odb
place-part: $(PART)/4_place.def
picture-part: $(PART)/layout.png

floorplan-top: $(TOP)/1_floorplan.odb
scan-top: $(TOP)/2_scan.odb
grid-top: $(TOP)/3_grid.odb
spares-top: $(TOP)/3_1_spares.odb
place-global-top: $(TOP)/4_1_global.odb
place-top: $(TOP)/4_place.def
picture-top: $(TOP)/layout.png

cts-part: $(PART)/5_cts.odb
decap-part: $(PART)/5_1_decap.odb
route-part: $(PART)/6_2_route.odb
eco-part: $(PART)/final.def
views-part: $(PART_LEF) $(PART_LIBS) $(PART_LATENCY)
report-part: $(PART)/report.done
gds-part: $(PART)/final.gds
picture-routed-part: $(PART)/routed.png
final-part: eco-part report-part views-part gds-part

cts-top: $(TOP)/5_cts.odb
decap-top: $(TOP)/5_1_decap.odb
route-top: $(TOP)/6_2_route.odb
eco-top: $(TOP)/final.def
report-top: $(TOP)/report.done
gds-top: $(TOP)/final.gds
picture-routed-top: $(TOP)/routed.png
final-top: eco-top report-top gds-top

# hand-off views and reports, and the figures of the integration notes
include scripts/handoff.mk
include scripts/integration.mk
include scripts/survey.mk

# equivalence of the placed netlist
equivalence-part: $(PART)/4_place.v
	$(EQUIV) xcorr_part $<

# floorplan and scan targets of the placed design
check_floorplan = $(PYTHON) scripts/check_floorplan.py --level $(1) --def $(2) \
  --settings flow/$(1).tcl --kit flow/kit.tcl

# The repairs since release 1.3.1, the eight-entry descriptor queue and the
# guard of every queued start above all, take the synthesized netlist to 0.550
# of the outline frozen at 0.52, which the die-area goal holds, so that miss is
# listed up to 0.555 (README, Status), here and in the own check of the targets.
PART_LISTED_UTILIZATION := 0.555
check-floorplan: $(PART)/4_place.def
	$(call check_floorplan,xcorr_part,$<) --listed-utilization $(PART_LISTED_UTILIZATION)

check-floorplan-top: $(TOP)/4_place.def
	$(PART_VIEWS) $(call check_floorplan,xcorr_top,$<)

# the check must catch an accumulator placed unmirrored
check-floorplan-fault: $(PART)/4_place.def
	mkdir -p $(PART)/fault
	$(PYTHON) scripts/turn_macro.py $< $(PART)/fault/turned.def 'RM_IHPSG13_1P_512x64*' N
	status=0; $(call check_floorplan,xcorr_part,$(PART)/fault/turned.def) > $(PART)/fault/check.log 2>&1 || status=$$?; \
	  cat $(PART)/fault/check.log; \
	  test $$status -eq 1 && grep -q '^MISS orientation' $(PART)/fault/check.log

# The check must catch an island missing from the middle of the lane band,
# where its four neighbours stand a pitch away.
SPARES_FAULT_POINT := 556.32 404.46
check-floorplan-spares-fault: $(PART)/4_place.def
	mkdir -p $(PART)/fault
	$(PYTHON) scripts/drop_island.py $< $(PART)/fault/no_island.def $(SPARES_FAULT_POINT)
	status=0; $(call check_floorplan,xcorr_part,$(PART)/fault/no_island.def) > $(PART)/fault/spares.log 2>&1 || status=$$?; \
	  cat $(PART)/fault/spares.log; \
	  test $$status -eq 1 && grep -q '^MISS spare reach' $(PART)/fault/spares.log
