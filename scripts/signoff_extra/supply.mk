CHECKS ?= build/checks
EXTRA ?= scripts/signoff_extra
PYTHON ?= python3
STAMP ?= $(PYTHON) scripts/stamp.py
GATESIM ?= tools/gatesim.sh
GATESIM_CELLS ?= tests/gatesim/cells.f
ACTIVITY_HOOK ?= tools/read_activity.tcl
TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# final databases of both levels, with every corner's parasitics
SUPPLY := $(CHECKS)/supply
SUPPLY_BUILD ?= build
SUPPLY_CORNERS := slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
SUPPLY_NETLISTS = $(SUPPLY_BUILD)/xcorr_part/final.v $(SUPPLY_BUILD)/xcorr_top/final.v
SUPPLY_INPUTS = $(SUPPLY_NETLISTS) $(foreach level,xcorr_part xcorr_top,$(SUPPLY_BUILD)/$(level)/final.def \
  $(foreach corner,$(SUPPLY_CORNERS),$(SUPPLY_BUILD)/$(level)/final_$(corner).spef)) $(SUPPLY_BUILD)/xcorr_part/xcorr_part.lef
# the bench's nominal clock period, which its window figures count in
BENCH_PERIOD_NS := 8.51

.PHONY: em em-fault flat-supply flat-supply-fault
.PHONY: supply-sram drop-levels drop-levels-sram flat-supply-sram em-sram supply-sram-fault

# Activity of the workload's streaming window and of the memory test on the
# final netlists. The RTL run gives the window; a second RTL run counts the
# ingress samples at its ends, which the netlist run must match.
$(SUPPLY)/activity.stamp: FORCE
	@$(STAMP) $@ $(SUPPLY_NETLISTS) $(wildcard rtl/*.sv) tb/xcorr_tb.sv $(wildcard tb/*.svh) $(wildcard tests/cases/workload.*) \
	  tests/gatesim/xcorr_mbist_tb.sv tests/gatesim/xcorr_bist_monitor.sv $(EXTRA)/activity_window.sv $(EXTRA)/em.py

# The workload's streaming window in folder $(1) on the netlists that
# netlists.py picks with $(2): an RTL run gives the window, a second one
# counts the ingress samples at its ends, and the netlist run dumps the
# window's nets into workload.vcd, with $(3) passed to the simulator.
define workload_window
rm -rf $(1) && mkdir -p $(1)
ls rtl/*.sv > $(1)/rtl.f
$(GATESIM) $(1)/rtl.log xcorr_tb $(GATESIM_CELLS) -f $(1)/rtl.f tb/xcorr_tb.sv +incdir+tb +test=workload
grep -qx 'BENCH PASS' $(1)/rtl.log
$(PYTHON) $(EXTRA)/em.py window $(1)/rtl.log --period-ns $(BENCH_PERIOD_NS) > $(1)/window.args
$(GATESIM) $(1)/count.log xcorr_tb $(GATESIM_CELLS) -f $(1)/rtl.f tb/xcorr_tb.sv +incdir+tb +test=workload \
  $(EXTRA)/activity_window.sv --top xcorr_activity_window +define+ACTIVITY_BENCH=xcorr_tb -f $(1)/window.args +activity_finish
$(PYTHON) $(EXTRA)/netlists.py $(2) --list $(1)/netlists.f
$(GATESIM) $(1)/workload.log xcorr_tb $(GATESIM_CELLS) -f $(1)/netlists.f tb/xcorr_tb.sv +incdir+tb +test=workload \
  $(EXTRA)/activity_window.sv --top xcorr_activity_window +define+ACTIVITY_BENCH=xcorr_tb -f $(1)/window.args \
  +activity_vcd=$(1)/workload.vcd $(3) +activity_finish
endef

$(SUPPLY)/activity/done: $(SUPPLY)/activity.stamp
	$(call workload_window,$(@D),--build $(SUPPLY_BUILD) --inputs final --monitors $(@D)/monitors.svh)
	$(GATESIM) $(@D)/mbist.log xcorr_mbist_tb $(GATESIM_CELLS) -f $(@D)/netlists.f tests/gatesim/xcorr_bist_monitor.sv \
	  tests/gatesim/xcorr_mbist_tb.sv +incdir+$(@D) $(EXTRA)/activity_window.sv --top xcorr_activity_window \
	  +define+ACTIVITY_BENCH=xcorr_mbist_tb +activity_from_edge=16 +activity_vcd=$(@D)/mbist.vcd
	grep -h '^FIGURE activity' $(@D)/count.log $(@D)/workload.log $(@D)/mbist.log
	touch $@

# power of every cell in both windows at every corner, and the corner that
# draws the most current
$(SUPPLY)/power.stamp: FORCE
	@$(STAMP) $@ $(SUPPLY_INPUTS) $(EXTRA)/em.py $(EXTRA)/em_power.tcl $(ACTIVITY_HOOK) flow/kit.tcl constraints/xcorr_top.sdc

$(SUPPLY)/power/power.json: $(SUPPLY)/activity/done $(SUPPLY)/power.stamp
	rm -rf $(@D)
	$(PYTHON) $(EXTRA)/em.py power --runner "$(PNR)" --activity-hook $(ACTIVITY_HOOK) --out $(@D) --top-dir $(SUPPLY_BUILD)/xcorr_top \
	  --part-dir $(SUPPLY_BUILD)/xcorr_part --count-log $(<D)/count.log --workload-log $(<D)/workload.log \
	  --workload-vcd $(<D)/workload.vcd --mbist-log $(<D)/mbist.log --mbist-vcd $(<D)/mbist.vcd

supply_level = $(PYTHON) $(EXTRA)/em.py level --runner "$(PNR)" --level $(1) --def $(2) --tech-lef $(TECH_LEF) \
  --power $(if $(4),$(4),$(SUPPLY)/power) --out $(3) --extra-lefs $(SUPPLY_BUILD)/xcorr_part/xcorr_part.lef $(5)

# every supply wire and via of each level at peak current
em: $(SUPPLY)/power/power.json
	rm -rf $(SUPPLY)/em
	status=0; \
	$(call supply_level,xcorr_part,$(SUPPLY_BUILD)/xcorr_part/final.def,$(SUPPLY)/em/xcorr_part) || status=1; \
	$(call supply_level,xcorr_top,$(SUPPLY_BUILD)/xcorr_top/final.def,$(SUPPLY)/em/xcorr_top) || status=1; \
	exit $$status

# The partition with its memory test drawing ten times its current. The
# workload alone must stay under the limit, so the miss is the memory test's.
em-fault: $(SUPPLY)/power/power.json
	rm -rf $(SUPPLY)/em-fault && mkdir -p $(SUPPLY)/em-fault/power/xcorr_part
	cp $(SUPPLY)/power/power.json $(SUPPLY)/em-fault/power/
	cp $(SUPPLY)/power/xcorr_part/workload.power $(SUPPLY)/em-fault/power/xcorr_part/
	awk '{ print $$1, $$2 * 10 }' $(SUPPLY)/power/xcorr_part/mbist.power > $(SUPPLY)/em-fault/power/xcorr_part/mbist.power
	! $(PYTHON) $(EXTRA)/em.py level --runner "$(PNR)" --level xcorr_part --def $(SUPPLY_BUILD)/xcorr_part/final.def \
	  --tech-lef $(TECH_LEF) --power $(SUPPLY)/em-fault/power --out $(SUPPLY)/em-fault/xcorr_part > $(SUPPLY)/em-fault/check.log
	cat $(SUPPLY)/em-fault/check.log
	grep -q '^FIGURE em_xcorr_part_over [1-9]' $(SUPPLY)/em-fault/check.log
	grep -q '^FIGURE em_xcorr_part_workload_worst_pct \([0-9]\|[1-3][0-9]\|4[0-7]\)\.' $(SUPPLY)/em-fault/check.log

flat_supply = $(PYTHON) $(EXTRA)/flat_supply.py --runner "$(PNR)" --top-def $(SUPPLY_BUILD)/xcorr_top/final.def \
  --part-def $(SUPPLY_BUILD)/xcorr_part/final.def --tech-lef $(TECH_LEF) --power $(if $(1),$(1),$(SUPPLY)/power) \
  $(if $(DROP_LIMIT_PCT),--drop-limit-pct $(DROP_LIMIT_PCT))

# drop and electromigration of the whole grid, the partitions' own included,
# fed at the six taps a rail
flat-supply: $(SUPPLY)/power/power.json
	rm -rf $(SUPPLY)/flat
	$(flat_supply) --out $(SUPPLY)/flat

# the same grid fed at one tap a rail
flat-supply-fault: $(SUPPLY)/power/power.json
	rm -rf $(SUPPLY)/flat-fault && mkdir -p $(SUPPLY)/flat-fault
	! $(flat_supply) --out $(SUPPLY)/flat-fault --taps-per-rail 1 > $(SUPPLY)/flat-fault/check.log
	cat $(SUPPLY)/flat-fault/check.log
	grep -q '^VDD: fed at ([0-9.]*, [0-9.]*)$$' $(SUPPLY)/flat-fault/check.log
	grep -q '^MISS VDD drops' $(SUPPLY)/flat-fault/check.log
	grep -q '^MISS VSS drops' $(SUPPLY)/flat-fault/check.log

# Each SRAM at its Liberty's access energy for every clock edge that finds it
# enabled, in place of the Liberty's own access model. Every other cell keeps
# the power step's figure.
SRAM_LIBS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
# a drop limit in percent for every level, in place of the limits files'
DROP_LIMIT_PCT ?=

sram_power = $(PYTHON) $(EXTRA)/em.py sram --power $(SUPPLY)/power --out $(1) --sram-libs $(SRAM_LIBS) \
  --top-netlist $(SUPPLY_BUILD)/xcorr_top/final.v --part-netlist $(SUPPLY_BUILD)/xcorr_part/final.v \
  --workload-log $(SUPPLY)/activity/workload.log --workload-vcd $(SUPPLY)/activity/workload.vcd \
  --mbist-log $(SUPPLY)/activity/mbist.log --mbist-vcd $(SUPPLY)/activity/mbist.vcd $(2)

$(SUPPLY)/power-sram/power.json: $(SUPPLY)/power/power.json
	rm -rf $(@D) && mkdir -p $(@D)
	$(call sram_power,$(@D)) > $(@D)/sram.log || { cat $(@D)/sram.log; exit 1; }
	cat $(@D)/sram.log

# static drop of one level at the workload and the slow corner
level_drop = $(PYTHON) $(EXTRA)/em.py level --drop --runner "$(PNR)" --level $(1) --def $(SUPPLY_BUILD)/$(1)/final.def \
  --tech-lef $(TECH_LEF) --power $(2) --out $(3) --extra-lefs $(SUPPLY_BUILD)/xcorr_part/xcorr_part.lef \
  --limits signoff/$(1).limits.toml $(if $(DROP_LIMIT_PCT),--limit-pct $(DROP_LIMIT_PCT)) $(4)

levels_drop = status=0; \
  for level in xcorr_part xcorr_top; do \
    $(call level_drop,$$level,$(1),$(2)/$$level,--label $${level}$(3)) || status=1; \
  done; exit $$status

drop-levels: $(SUPPLY)/power/power.json
	rm -rf $(SUPPLY)/drop
	$(call levels_drop,$(SUPPLY)/power,$(SUPPLY)/drop)

drop-levels-sram: $(SUPPLY)/power-sram/power.json
	rm -rf $(SUPPLY)/drop-sram
	$(call levels_drop,$(SUPPLY)/power-sram,$(SUPPLY)/drop-sram,_sram)

flat-supply-sram: $(SUPPLY)/power-sram/power.json
	rm -rf $(SUPPLY)/flat-sram
	$(call flat_supply,$(SUPPLY)/power-sram) --out $(SUPPLY)/flat-sram --label flat_sram

em-sram: $(SUPPLY)/power-sram/power.json
	rm -rf $(SUPPLY)/em-sram
	status=0; \
	$(call supply_level,xcorr_part,$(SUPPLY_BUILD)/xcorr_part/final.def,$(SUPPLY)/em-sram/xcorr_part,$(SUPPLY)/power-sram,--label xcorr_part_sram) || status=1; \
	$(call supply_level,xcorr_top,$(SUPPLY_BUILD)/xcorr_top/final.def,$(SUPPLY)/em-sram/xcorr_top,$(SUPPLY)/power-sram,--label xcorr_top_sram) || status=1; \
	exit $$status

# both access models, each level and flat
supply-sram:
	status=0; for check in drop-levels drop-levels-sram flat-supply flat-supply-sram em-sram; do \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "supply check failed: $$check"; }; \
	done; exit $$status

# the top with every SRAM drawing three times its current per access
supply-sram-fault: $(SUPPLY)/power/power.json
	rm -rf $(SUPPLY)/sram-fault && mkdir -p $(SUPPLY)/sram-fault
	$(call sram_power,$(SUPPLY)/sram-fault/power,--scale 3) > $(SUPPLY)/sram-fault/sram.log
	! $(call level_drop,xcorr_top,$(SUPPLY)/sram-fault/power,$(SUPPLY)/sram-fault/xcorr_top) > $(SUPPLY)/sram-fault/check.log
	cat $(SUPPLY)/sram-fault/check.log
	grep -q '^MISS VDD drops' $(SUPPLY)/sram-fault/check.log
