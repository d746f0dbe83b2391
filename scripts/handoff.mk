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

.PHONY: views-partition-arcs views-attempts
.PHONY: handoff views-top view-reports check-views check-views-fault sdc-reports check-sdc check-sdc-fault \
  check-sdc-held-fault \
  spef-connected spef-connected-fault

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
# the slow and fast corners. view-reports writes every report and its verdict
# and fails only where a check could not run, so that the hand-off can gather
# the reports of a failed check; check-views fails on a miss.
view_verdict = grep -qE '^(abstract .*|views .*): (PASS|FAIL)( |$$)' $(1) \
  || { echo "view check gave no verdict in $(1)"; cat $(1); exit 1; }; \
  if grep -qE ': FAIL( |$$)' $(1); then echo FAIL >> $(VIEW_CHECK)/verdicts; else echo PASS >> $(VIEW_CHECK)/verdicts; fi

view-reports: $(TOP_LEF) $(TOP_LIBS) $(TOP_CAPTURE_LIBS) $(PART_LEF) $(PART_LIBS) $(PART)/final_func.sdc \
  $(TOP)/final_func.sdc $(TOP)/final_capture.sdc
	rm -rf $(VIEW_CHECK) && mkdir -p $(VIEW_CHECK)/capture
	$(PYTHON) scripts/check_views.py abstract $(PART_LEF) --def $(PART)/final.def > $(VIEW_CHECK)/xcorr_part_abstract.txt; \
	  $(call view_verdict,$(VIEW_CHECK)/xcorr_part_abstract.txt)
	$(PYTHON) scripts/check_views.py abstract $(TOP_LEF) --def $(TOP)/final.def --taps $(TOP)/taps.rpt \
	  > $(VIEW_CHECK)/xcorr_top_abstract.txt; $(call view_verdict,$(VIEW_CHECK)/xcorr_top_abstract.txt)
	cat $(VIEW_CHECK)/xcorr_part_abstract.txt $(VIEW_CHECK)/xcorr_top_abstract.txt
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(call view_side,$(level),layout,$(corner),,$(VIEW_CHECK)) && $(call view_side,$(level),view,$(corner),build/$(level)/$(level)_$(corner).lib,$(VIEW_CHECK)) &&)) true
	$(foreach corner,$(VIEW_CORNERS),$(call view_side,xcorr_top,layout,$(corner),,$(VIEW_CHECK)/capture,capture) \
	  && $(call view_side,xcorr_top,view,$(corner),$(TOP)/xcorr_top_capture_$(corner).lib,$(VIEW_CHECK)/capture,capture) &&) true
	for level in $(HANDOFF_LEVELS); do \
	  $(PYTHON) scripts/check_views.py compare --level $$level --dir $(VIEW_CHECK) --corners $(VIEW_CORNERS) \
	    > $(VIEW_CHECK)/$$level.txt; cat $(VIEW_CHECK)/$$level.txt; $(call view_verdict,$(VIEW_CHECK)/$$level.txt); \
	done
	$(PYTHON) scripts/check_views.py compare --level xcorr_top --mode capture --dir $(VIEW_CHECK)/capture --corners $(VIEW_CORNERS) \
	  > $(VIEW_CHECK)/xcorr_top_capture.txt; cat $(VIEW_CHECK)/xcorr_top_capture.txt; \
	  $(call view_verdict,$(VIEW_CHECK)/xcorr_top_capture.txt)
	test $$(wc -l < $(VIEW_CHECK)/verdicts) -eq 5

check-views: view-reports
	! grep -qv PASS $(VIEW_CHECK)/verdicts

# A copy of the top's abstract with VDD as a signal pin and no TopMetal2
# blockage, and one of its slow Liberty with rpt_valid 0.1 ns late, must each
# fail. The planted Liberty is compared with the unplanted one timed the same
# way, so the fault shows whatever the real views give against the layout;
# the derates make the 100 ps 105 ps late and 95 ps early.
check-views-fault: $(TOP_LEF) $(TOP_LIBS) $(TOP)/final_func.sdc
	rm -rf $(VIEW_CHECK)-fault && mkdir -p $(VIEW_CHECK)-fault/reference
	sed -e '0,/USE POWER/s//USE SIGNAL/' -e '/^  OBS/,/^  END/{/LAYER TopMetal2/,+1d}' $(TOP_LEF) > $(VIEW_CHECK)-fault/xcorr_top.lef
	! $(PYTHON) scripts/check_views.py abstract $(VIEW_CHECK)-fault/xcorr_top.lef --def $(TOP)/final.def --taps $(TOP)/taps.rpt \
	  > $(VIEW_CHECK)-fault/abstract.log
	cat $(VIEW_CHECK)-fault/abstract.log
	grep -qx 'MISS pin VDD is USE SIGNAL, not POWER' $(VIEW_CHECK)-fault/abstract.log
	grep -qx 'MISS layer TopMetal2 is used but not blocked' $(VIEW_CHECK)-fault/abstract.log
	$(PYTHON) scripts/check_views.py plant $(TOP)/xcorr_top_slow_1p08V_125C.lib $(VIEW_CHECK)-fault/xcorr_top_slow_1p08V_125C.lib \
	  --pin rpt_valid --add-ns 0.1
	$(call view_side,xcorr_top,view,slow_1p08V_125C,$(TOP)/xcorr_top_slow_1p08V_125C.lib,$(VIEW_CHECK)-fault/reference)
	mv $(VIEW_CHECK)-fault/reference/xcorr_top_slow_1p08V_125C_view.tsv $(VIEW_CHECK)-fault/xcorr_top_slow_1p08V_125C_layout.tsv
	$(call view_side,xcorr_top,view,slow_1p08V_125C,$(VIEW_CHECK)-fault/xcorr_top_slow_1p08V_125C.lib,$(VIEW_CHECK)-fault)
	! $(PYTHON) scripts/check_views.py compare --level xcorr_top --dir $(VIEW_CHECK)-fault --corners slow_1p08V_125C \
	  > $(VIEW_CHECK)-fault/check.log
	cat $(VIEW_CHECK)-fault/check.log
	grep -qE '^MISS xcorr_top slow_1p08V_125C: report, clock to output, late, (9[0-9]|10[0-9])\.' $(VIEW_CHECK)-fault/check.log
	grep -qE '^MISS xcorr_top slow_1p08V_125C: report, clock to output, early, (9[0-9]|10[0-9])\.' $(VIEW_CHECK)-fault/check.log
	test $$(grep -c '^MISS' $(VIEW_CHECK)-fault/check.log) -eq 2

# One mode's plain constraints in a fresh timer on the final netlist. Any
# warning or error of the timer, or a read that stops early, fails.
# $(1) level, $(2) mode, $(3) corner, $(4) constraints, $(5) log.
sdc_check = LEVEL=$(1) MODE=$(2) CORNER=$(3) NETLIST=build/$(1)/final.v SPEF=build/$(1)/final_$(3).spef CONSTRAINTS=$(4) \
  $(PART_VIEWS) $(TIMER) scripts/check_sdc.tcl < /dev/null > $(5) 2>&1; status=$$?; \
  grep '^FIGURE' $(5); \
  if [ $$status -ne 0 ] || grep -qE '^(\[WARNING|\[ERROR|Warning|Error)' $(5) || ! grep -qx 'check_sdc: read' $(5); then \
    echo "MISS $(1) $(2) $(3): $(4) does not read cleanly"; grep -E '^(\[WARNING|\[ERROR|Warning|Error)' $(5) | head -n 5; false; fi

SDC_ITEMS := $(words $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(VIEW_CORNERS))))

# sdc-reports writes the summary of every mode and corner, and check-sdc fails
# on a miss in it
sdc-reports: $(HANDOFF_SDC) $(PART)/report.done $(TOP)/report.done
	rm -rf $(SDC_CHECK) && mkdir -p $(SDC_CHECK)
	for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(VIEW_CORNERS); do \
	  { $(call sdc_check,$$level,$$mode,$$corner,build/$$level/final_$$mode.sdc,$(SDC_CHECK)/$${level}_$${mode}_$$corner.log); }; \
	done; done; done | tee $(SDC_CHECK)/summary.txt
	test $$(grep -c '_setup_ns ' $(SDC_CHECK)/summary.txt) -eq $(SDC_ITEMS) \
	  || grep -q '^MISS' $(SDC_CHECK)/summary.txt

check-sdc: sdc-reports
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

# mbist_en held by case analysis in a copy of the top's mbist constraints
check-sdc-held-fault: $(TOP)/final_mbist.sdc $(TOP)/report.done
	rm -rf $(SDC_CHECK)/held-fault && mkdir -p $(SDC_CHECK)/held-fault
	{ cat $<; echo 'set_case_analysis 1 [get_ports {mbist_en}]'; } > $(SDC_CHECK)/held-fault/xcorr_top_mbist.sdc
	! { $(call sdc_check,xcorr_top,mbist,slow_1p08V_125C,$(SDC_CHECK)/held-fault/xcorr_top_mbist.sdc,$(SDC_CHECK)/held-fault/check.log); } \
	  > $(SDC_CHECK)/held-fault/verdict.log
	cat $(SDC_CHECK)/held-fault/verdict.log
	grep -qx 'Error: check_sdc: mbist_en is not timed in mbist' $(SDC_CHECK)/held-fault/check.log
	test $$(grep -c '^Error: check_sdc:' $(SDC_CHECK)/held-fault/check.log) -eq 1

# the resistor network of every net of the hand-off parasitics joins all of its
# connections
SPEF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(CORNERS),build/$(level)/final_$(corner).spef))
spef-connected: $(PART)/report.done $(TOP)/report.done
	$(PYTHON) scripts/spef_connected.py $(SPEF_FILES)

# one resistor of the first net with three or more taken out of a copy
spef-connected-fault: $(TOP)/report.done
	rm -rf build/checks/spef-fault && mkdir -p build/checks/spef-fault
	awk 'BEGIN { done = 0 } /^\*D_NET/ { net = $$2; pins = 0 } /^\*[IP] / { pins++ } \
	  /^\*RES/ { res = 1; print; next } /^\*END/ { res = 0 } \
	  { if (res && pins >= 3 && !done && $$1 == 1) { done = 1; print net > "build/checks/spef-fault/net"; next } print }' \
	  build/xcorr_top/final_slow_1p08V_125C.spef > build/checks/spef-fault/cut.spef
	test -s build/checks/spef-fault/net
	! $(PYTHON) scripts/spef_connected.py build/checks/spef-fault/cut.spef > build/checks/spef-fault/check.log
	cat build/checks/spef-fault/check.log
	test $$(grep -c '^MISS' build/checks/spef-fault/check.log) -eq 1

# Hand-off of both levels, with the final reports of sign-off, of the own
# supply checks and of the view and constraint checks. A report that is
# missing, or that was made from another layout, fails at once; a failed view
# or constraint check fails once everything is gathered.
handoff: final-part final-top $(TOP_LEF) $(TOP_LIBS) $(TOP_CAPTURE_LIBS) $(HANDOFF_PG) $(HANDOFF_SDC) view-reports sdc-reports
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
	if grep -qv PASS $(VIEW_CHECK)/verdicts; then echo "handoff: the view check failed (reports/*/views.txt)"; status=1; fi; \
	if grep -q '^MISS' $(SDC_CHECK)/summary.txt; then echo "handoff: the constraint check failed (reports/sdc.txt)"; status=1; fi; \
	exit $${status:-0}

# The top's arcs whose worst path meets a partition pin, with view minus
# layout, from the tables of the view check
views-partition-arcs: view-reports
	$(PYTHON) scripts/views_partition_arcs.py --views $(VIEW_CHECK) --corners $(VIEW_CORNERS) \
	  | tee $(VIEW_CHECK)/partition_arcs.txt

# Two other writers of the timing views, kept for comparison with the one
# that the flow uses: the open timing analyzer's own model writer on each
# level's routed netlist, and the router's writer on the top with the
# partitions read as routed netlists with their parasitics. Each is checked
# against the same layout tables as the flow's views.
ATTEMPTS := build/views_attempts
OPEN_TIMER ?= sta -no_init -no_splash -exit
attempt_env = LEVEL=$(1) OUT=build/$(1) CORNER=$(2) MODE=$(3) SDC=constraints/$(1).sdc \
  PART_NETLIST=$(PART)/final.v $(PART_VIEWS) THREADS=$(THREADS) VIEW_LIB=$(4)
attempt_check = status=0; for level in $(2); do \
  $(PYTHON) scripts/check_views.py compare --level $$level --dir $(1) --corners $(VIEW_CORNERS) > $(1)/$$level.txt || status=1; \
  done; $(PYTHON) scripts/check_views.py compare --level xcorr_top --mode capture --dir $(1)/capture --corners $(VIEW_CORNERS) \
  > $(1)/xcorr_top_capture.txt || status=1; grep -h '^FIGURE\|^MISS\|^views' $(1)/*.txt; echo "$(1): status $$status"

views-attempts: view-reports
	rm -rf $(ATTEMPTS) && mkdir -p $(ATTEMPTS)/open_timer/capture $(ATTEMPTS)/flat/capture
	cp $(VIEW_CHECK)/*_layout.tsv $(ATTEMPTS)/open_timer/ && cp $(VIEW_CHECK)/capture/*_layout.tsv $(ATTEMPTS)/open_timer/capture/
	cp $(VIEW_CHECK)/xcorr_top_*_layout.tsv $(ATTEMPTS)/flat/ && cp $(VIEW_CHECK)/capture/*_layout.tsv $(ATTEMPTS)/flat/capture/
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(VIEW_CORNERS),\
	  $(call attempt_env,$(level),$(corner),func,$(ATTEMPTS)/open_timer/$(level)_$(corner).lib) $(OPEN_TIMER) flow/views_timer.tcl \
	  > $(ATTEMPTS)/open_timer/$(level)_$(corner).write.log 2>&1 || exit 1; \
	  $(call view_side,$(level),view,$(corner),$(ATTEMPTS)/open_timer/$(level)_$(corner).lib,$(ATTEMPTS)/open_timer);))
	$(foreach corner,$(VIEW_CORNERS),\
	  $(call attempt_env,xcorr_top,$(corner),capture,$(ATTEMPTS)/open_timer/capture/xcorr_top_$(corner).lib) $(OPEN_TIMER) \
	  flow/views_timer.tcl > $(ATTEMPTS)/open_timer/capture/xcorr_top_$(corner).write.log 2>&1 || exit 1; \
	  $(call view_side,xcorr_top,view,$(corner),$(ATTEMPTS)/open_timer/capture/xcorr_top_$(corner).lib,$(ATTEMPTS)/open_timer/capture,capture); \
	  $(call attempt_env,xcorr_top,$(corner),func,$(ATTEMPTS)/flat/xcorr_top_$(corner).lib) $(PNR) flow/views_flat.tcl \
	  < /dev/null > $(ATTEMPTS)/flat/xcorr_top_$(corner).write.log 2>&1 || exit 1; \
	  $(call view_side,xcorr_top,view,$(corner),$(ATTEMPTS)/flat/xcorr_top_$(corner).lib,$(ATTEMPTS)/flat); \
	  $(call attempt_env,xcorr_top,$(corner),capture,$(ATTEMPTS)/flat/capture/xcorr_top_$(corner).lib) $(PNR) flow/views_flat.tcl \
	  < /dev/null > $(ATTEMPTS)/flat/capture/xcorr_top_$(corner).write.log 2>&1 || exit 1; \
	  $(call view_side,xcorr_top,view,$(corner),$(ATTEMPTS)/flat/capture/xcorr_top_$(corner).lib,$(ATTEMPTS)/flat/capture,capture);)
	{ $(call attempt_check,$(ATTEMPTS)/open_timer,$(HANDOFF_LEVELS)); } | tee $(ATTEMPTS)/open_timer.txt
	{ $(call attempt_check,$(ATTEMPTS)/flat,xcorr_top); } | tee $(ATTEMPTS)/flat.txt
