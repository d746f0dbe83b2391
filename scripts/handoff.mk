# This file uses the level rules, corners and pnr macro of the Makefile, so it
# must be read after them.
ifeq ($(CORNERS),)
$(error scripts/handoff.mk is read before the Makefile sets CORNERS)
endif

HANDOFF := build/handoff
HANDOFF_LEVELS := xcorr_part xcorr_top
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_MODES := func shift capture mbist
VIEW_CORNERS := slow_1p08V_125C fast_1p32V_m40C
VIEW_CHECK := $(CHECKS)/views
SDC_CHECK := $(CHECKS)/sdc
TIMER = $(OPENROAD) -threads $(THREADS) -no_init -exit
# sign-off takes the static drop at the slow corner
HANDOFF_DROP_CORNER := slow_1p08V_125C

.PHONY: handoff views-top check-views check-views-fault check-sdc check-sdc-fault

# the top's views, one session a corner, each on the partition's view of its corner
TOP_LEF := $(TOP)/xcorr_top.lef
TOP_LIBS := $(foreach corner,$(CORNERS),$(TOP)/xcorr_top_$(corner).lib)
$(TOP)/views.stamp: $(TOP)/final.odb FORCE
	@$(STAMP) $@ $< flow/views.tcl flow/xcorr_top.tcl $(FLOW_COMMON) constraints/xcorr_top.sdc $(PART_LEF) $(PART_LIBS)
$(TOP_LEF) $(TOP_LIBS) &: $(TOP)/views.stamp $(PART_LEF) $(PART_LIBS)
	$(foreach corner,$(CORNERS),$(call pnr,xcorr_top,views,CORNER=$(corner) $(PART_VIEWS),_$(corner)) &&) true

# In capture the tester drives rst_n on the scan clock and the bypass takes it
# to the registers' reset pins, so the top also gets views of that mode, with
# recovery and removal arcs on rst_n.
TOP_CAPTURE_LIBS := $(foreach corner,$(CORNERS),$(TOP)/xcorr_top_capture_$(corner).lib)
$(TOP_CAPTURE_LIBS) &: $(TOP)/views.stamp $(PART_LEF) $(PART_LIBS)
	$(foreach corner,$(CORNERS),$(call pnr,xcorr_top,views,MODE=capture CORNER=$(corner) $(PART_VIEWS),_capture_$(corner)) &&) true

views-top: $(TOP_LEF) $(TOP_LIBS) $(TOP_CAPTURE_LIBS)

# netlist with supplies, and plain constraints of each mode
define handoff_level
build/$(1)/final_pg.v: build/$(1)/final.odb flow/handoff_netlist.tcl flow/$(1).tcl $$(FLOW_COMMON)
	$$(call pnr,$(1),handoff_netlist,$(2))

$(foreach mode,$(HANDOFF_MODES),build/$(1)/final_$(mode).sdc): build/$(1)/final_%.sdc: build/$(1)/report.done \
  flow/handoff_sdc.tcl scripts/handoff_sdc.py constraints/$(1).sdc flow/$(1).tcl $$(FLOW_COMMON)
	$$(call pnr,$(1),handoff_sdc,MODE=$$* CORNERS="$$(CORNERS)" $(2),_$$*)
	$$(PYTHON) scripts/handoff_sdc.py build/$(1)/final_$$*.written.sdc $$@ --source constraints/$(1).sdc --level $(1) --mode $$*
endef
$(eval $(call handoff_level,xcorr_part,))
$(eval $(call handoff_level,xcorr_top,$(PART_VIEWS)))

HANDOFF_SDC := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),build/$(level)/final_$(mode).sdc))
HANDOFF_PG := $(foreach level,$(HANDOFF_LEVELS),build/$(level)/final_pg.v)

# One side of the view check: the routed netlist with its parasitics, or the
# abstract and Liberty view in a wrapper. $(1) level, $(2) side, $(3) corner,
# $(4) Liberty of the view side, $(5) folder, $(6) mode if not func.
view_side = LEVEL=$(1) SIDE=$(2) CORNER=$(3) NETLIST=build/$(1)/final.v SPEF=build/$(1)/final_$(3).spef \
  LEF=build/$(1)/$(1).lef LIB=$(4) CONSTRAINTS=build/$(1)/final_$(or $(6),func).sdc TABLE=$(5)/$(1)_$(3)_$(2).tsv $(PART_VIEWS) \
  $(TIMER) scripts/check_views.tcl < /dev/null > $(5)/$(1)_$(3)_$(2).log 2>&1 \
  || { tail -n 20 $(5)/$(1)_$(3)_$(2).log; exit 1; }

# The abstracts' supply pins, taps and blockages, then each port's setup,
# hold and clock to output in the timing views against the routed layout, at
# the slow and fast corners.
check-views: $(TOP_LEF) $(TOP_LIBS) $(TOP_CAPTURE_LIBS) $(PART_LEF) $(PART_LIBS) $(PART)/final_func.sdc \
  $(TOP)/final_func.sdc $(TOP)/final_capture.sdc
	rm -rf $(VIEW_CHECK) && mkdir -p $(VIEW_CHECK)/capture
	$(PYTHON) scripts/check_views.py abstract $(PART_LEF) --def $(PART)/final.def > $(VIEW_CHECK)/xcorr_part_abstract.txt \
	  || { cat $(VIEW_CHECK)/xcorr_part_abstract.txt; exit 1; }
	$(PYTHON) scripts/check_views.py abstract $(TOP_LEF) --def $(TOP)/final.def --taps $(TOP)/taps.rpt \
	  > $(VIEW_CHECK)/xcorr_top_abstract.txt || { cat $(VIEW_CHECK)/xcorr_top_abstract.txt; exit 1; }
	cat $(VIEW_CHECK)/xcorr_part_abstract.txt $(VIEW_CHECK)/xcorr_top_abstract.txt
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(call view_side,$(level),layout,$(corner),,$(VIEW_CHECK)) && $(call view_side,$(level),view,$(corner),build/$(level)/$(level)_$(corner).lib,$(VIEW_CHECK)) &&)) true
	$(foreach corner,$(VIEW_CORNERS),$(call view_side,xcorr_top,layout,$(corner),,$(VIEW_CHECK)/capture,capture) \
	  && $(call view_side,xcorr_top,view,$(corner),$(TOP)/xcorr_top_capture_$(corner).lib,$(VIEW_CHECK)/capture,capture) &&) true
	status=0; for level in $(HANDOFF_LEVELS); do \
	  $(PYTHON) scripts/check_views.py compare --level $$level --dir $(VIEW_CHECK) --corners $(VIEW_CORNERS) \
	    > $(VIEW_CHECK)/$$level.txt || status=1; cat $(VIEW_CHECK)/$$level.txt; \
	done; \
	$(PYTHON) scripts/check_views.py compare --level xcorr_top --mode capture --dir $(VIEW_CHECK)/capture --corners $(VIEW_CORNERS) \
	  > $(VIEW_CHECK)/xcorr_top_capture.txt || status=1; cat $(VIEW_CHECK)/xcorr_top_capture.txt; exit $$status

# A copy of the top's abstract with VDD as a signal pin and no TopMetal2
# blockage, and one of its slow Liberty with rpt_valid 0.1 ns late, must each
# fail.
check-views-fault: check-views
	rm -rf $(VIEW_CHECK)/fault && mkdir -p $(VIEW_CHECK)/fault
	sed -e '0,/USE POWER/s//USE SIGNAL/' -e '/^  OBS/,/^  END/{/LAYER TopMetal2/,+1d}' $(TOP_LEF) > $(VIEW_CHECK)/fault/xcorr_top.lef
	! $(PYTHON) scripts/check_views.py abstract $(VIEW_CHECK)/fault/xcorr_top.lef --def $(TOP)/final.def --taps $(TOP)/taps.rpt \
	  > $(VIEW_CHECK)/fault/abstract.log
	cat $(VIEW_CHECK)/fault/abstract.log
	grep -qx 'MISS pin VDD is USE SIGNAL, not POWER' $(VIEW_CHECK)/fault/abstract.log
	grep -qx 'MISS layer TopMetal2 is used but not blocked' $(VIEW_CHECK)/fault/abstract.log
	$(PYTHON) scripts/check_views.py plant $(TOP)/xcorr_top_slow_1p08V_125C.lib $(VIEW_CHECK)/fault/xcorr_top_slow_1p08V_125C.lib \
	  --pin rpt_valid --add-ns 0.1
	cp $(VIEW_CHECK)/xcorr_top_slow_1p08V_125C_layout.tsv $(VIEW_CHECK)/fault/
	$(call view_side,xcorr_top,view,slow_1p08V_125C,$(VIEW_CHECK)/fault/xcorr_top_slow_1p08V_125C.lib,$(VIEW_CHECK)/fault)
	! $(PYTHON) scripts/check_views.py compare --level xcorr_top --dir $(VIEW_CHECK)/fault --corners slow_1p08V_125C \
	  > $(VIEW_CHECK)/fault/check.log
	cat $(VIEW_CHECK)/fault/check.log
	grep -qE '^MISS xcorr_top slow_1p08V_125C: report, clock to output, late, (99|10[0-9])\.' $(VIEW_CHECK)/fault/check.log
	test $$(grep -c '^MISS' $(VIEW_CHECK)/fault/check.log) -eq 2

# One mode's plain constraints in a fresh timer on the final netlist. Any
# warning or error of the timer, or a read that stops early, fails.
# $(1) level, $(2) mode, $(3) corner, $(4) constraints, $(5) log.
sdc_check = LEVEL=$(1) MODE=$(2) CORNER=$(3) NETLIST=build/$(1)/final.v SPEF=build/$(1)/final_$(3).spef CONSTRAINTS=$(4) \
  $(PART_VIEWS) $(TIMER) scripts/check_sdc.tcl < /dev/null > $(5) 2>&1; status=$$?; \
  grep '^FIGURE' $(5); \
  if [ $$status -ne 0 ] || grep -qE '^(\[WARNING|\[ERROR|Warning|Error)' $(5) || ! grep -qx 'check_sdc: read' $(5); then \
    echo "MISS $(1) $(2) $(3): $(4) does not read cleanly"; grep -E '^(\[WARNING|\[ERROR|Warning|Error)' $(5) | head -n 5; false; fi

check-sdc: $(HANDOFF_SDC) $(PART)/report.done $(TOP)/report.done
	rm -rf $(SDC_CHECK) && mkdir -p $(SDC_CHECK)
	for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(VIEW_CORNERS); do \
	  { $(call sdc_check,$$level,$$mode,$$corner,build/$$level/final_$$mode.sdc,$(SDC_CHECK)/$${level}_$${mode}_$$corner.log); }; \
	done; done; done | tee $(SDC_CHECK)/summary.txt
	! grep -q '^MISS' $(SDC_CHECK)/summary.txt

# a reference pin that the netlist lacks, in a copy of the top's func constraints
check-sdc-fault: $(TOP)/final_func.sdc $(TOP)/report.done
	rm -rf $(SDC_CHECK)/fault && mkdir -p $(SDC_CHECK)/fault
	sed '0,/-reference_pin \[get_pins {/s//&gone_/' $< > $(SDC_CHECK)/fault/xcorr_top_func.sdc
	test $$(grep -c 'gone_' $(SDC_CHECK)/fault/xcorr_top_func.sdc) -eq 1
	! { $(call sdc_check,xcorr_top,func,slow_1p08V_125C,$(SDC_CHECK)/fault/xcorr_top_func.sdc,$(SDC_CHECK)/fault/check.log); } \
	  > $(SDC_CHECK)/fault/verdict.log
	cat $(SDC_CHECK)/fault/verdict.log
	grep -q '^MISS xcorr_top func slow_1p08V_125C' $(SDC_CHECK)/fault/verdict.log
	grep -qE '^(\[WARNING|\[ERROR|Warning|Error).*gone_' $(SDC_CHECK)/fault/check.log

# Hand-off of both levels, with the final reports of sign-off and of the own
# supply checks. A report that is missing, or that was made from another
# layout, fails.
handoff: final-part final-top $(TOP_LEF) $(TOP_LIBS) $(TOP_CAPTURE_LIBS) $(HANDOFF_PG) $(HANDOFF_SDC) check-views check-sdc
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/reports
	for level in $(HANDOFF_LEVELS); do \
	  cp build/$$level/final.gds $(HANDOFF)/$$level.gds && cp build/$$level/final.v $(HANDOFF)/$$level.v \
	  && cp build/$$level/final_pg.v $(HANDOFF)/$${level}_pg.v && cp build/$$level/$$level.lef $(HANDOFF)/ || exit 1; \
	  for corner in $(CORNERS); do \
	    cp build/$$level/$${level}_$$corner.lib $(HANDOFF)/ \
	    && cp build/$$level/final_$$corner.spef $(HANDOFF)/$${level}_$$corner.spef || exit 1; \
	  done; \
	  for mode in $(HANDOFF_MODES); do cp build/$$level/final_$$mode.sdc $(HANDOFF)/$${level}_$$mode.sdc || exit 1; done; \
	  $(PYTHON) scripts/handoff_reports.py level --level $$level --signoff $(HANDOFF_SIGNOFF)/$$level \
	    --em $(SUPPLY)/em/$$level --modes $(HANDOFF_MODES) --corners $(CORNERS) --drop-corner $(HANDOFF_DROP_CORNER) \
	    --layout build/$$level/final.def build/$$level/final.gds --out $(HANDOFF)/reports/$$level > /dev/null || exit 1; \
	  cat $(VIEW_CHECK)/$${level}_abstract.txt $(VIEW_CHECK)/$$level.txt > $(HANDOFF)/reports/$$level/views.txt || exit 1; \
	done
	cp $(TOP_CAPTURE_LIBS) $(HANDOFF)/
	cat $(VIEW_CHECK)/xcorr_top_capture.txt >> $(HANDOFF)/reports/xcorr_top/views.txt
	$(PYTHON) scripts/handoff_reports.py flat --drop $(SUPPLY)/flat/drop --em $(SUPPLY)/flat/em \
	  --drop-corner $(HANDOFF_DROP_CORNER) --layout $(foreach level,$(HANDOFF_LEVELS),build/$(level)/final.def) \
	  --out $(HANDOFF)/reports/flat > /dev/null
	cp $(SDC_CHECK)/summary.txt $(HANDOFF)/reports/sdc.txt
	ls $(HANDOFF) $(HANDOFF)/reports/*
