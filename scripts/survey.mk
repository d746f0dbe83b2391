# hold cells that the ECO stage added at the top, by endpoint group, with each
# group's hold slack before the stage in every mode at the fast corner, and
# the SRAMs' clock arrivals at both corners; SURVEY_BUILD names another build
SURVEY_BUILD ?= build
SURVEY_WORK ?= build/survey
SURVEY_MODES := func shift capture mbist
survey_env = LEVEL=xcorr_top OUT=$(SURVEY_BUILD)/xcorr_top SDC=constraints/xcorr_top.sdc THREADS=$(THREADS) \
  PART_LEF=$(SURVEY_BUILD)/xcorr_part/xcorr_part.lef PART_LIB=$(SURVEY_BUILD)/xcorr_part/xcorr_part_slow_1p08V_125C.lib

.PHONY: hold-survey
hold-survey:
	rm -rf $(SURVEY_WORK) && mkdir -p $(SURVEY_WORK)
	$(survey_env) STEP=names CORNER=fast_1p32V_m40C MODE=func REPORT=$(SURVEY_WORK)/names.txt \
	  $(PNR) scripts/hold_survey.tcl > $(SURVEY_WORK)/names.log 2>&1
	$(survey_env) STEP=endpoints CORNER=fast_1p32V_m40C MODE=func NAMES=$(SURVEY_WORK)/names.txt \
	  REPORT=$(SURVEY_WORK)/endpoints.txt $(PNR) scripts/hold_survey.tcl > $(SURVEY_WORK)/endpoints.log 2>&1
	$(foreach mode,$(SURVEY_MODES),$(survey_env) STEP=slack CORNER=fast_1p32V_m40C MODE=$(mode) \
	  ENDPOINTS=$(SURVEY_WORK)/endpoints.txt REPORT=$(SURVEY_WORK)/$(mode)_fast/slack.txt \
	  $(PNR) scripts/hold_survey.tcl > $(SURVEY_WORK)/$(mode)_fast.log 2>&1 &&) true
	$(survey_env) STEP=slack CORNER=slow_1p08V_125C MODE=func ENDPOINTS=$(SURVEY_WORK)/endpoints.txt \
	  REPORT=$(SURVEY_WORK)/func_slow/slack.txt $(PNR) scripts/hold_survey.tcl > $(SURVEY_WORK)/func_slow.log 2>&1
	$(PYTHON) scripts/hold_groups.py $(SURVEY_WORK)/endpoints.txt \
	  $(foreach mode,$(SURVEY_MODES),$(SURVEY_WORK)/$(mode)_fast/slack.txt) | tee $(SURVEY_WORK)/groups.txt
	grep '^sram' $(SURVEY_WORK)/func_fast/slack.txt $(SURVEY_WORK)/func_slow/slack.txt | tee -a $(SURVEY_WORK)/groups.txt

# sign-off's power at the workload by unit and kind at both levels, and cells by
# unit and kind at synthesis and after layout, from the whole sign-off runs
.PHONY: power-survey
power-survey:
	mkdir -p $(SURVEY_WORK)
	$(PYTHON) scripts/power_survey.py $(SURVEY_BUILD)/signoff/xcorr_part/power/instances.tsv \
	  $(SURVEY_BUILD)/xcorr_part/final.def $(SURVEY_BUILD)/xcorr_part/synth.v > $(SURVEY_WORK)/power_xcorr_part.rst
	$(PYTHON) scripts/power_survey.py $(SURVEY_BUILD)/signoff/xcorr_top/power/instances.tsv \
	  $(SURVEY_BUILD)/xcorr_top/final.def $(SURVEY_BUILD)/xcorr_top/synth.v \
	  --block xcorr_part=$(SURVEY_BUILD)/signoff/xcorr_part/power/instances.tsv > $(SURVEY_WORK)/power_xcorr_top.rst

# hold cells of each level after the tree, global route and the ECO stage, by
# unit and kind of the endpoint that they pad
HOLD_STAGES := 5_cts 6_1_groute final
.PHONY: hold-cells
hold-cells:
	mkdir -p $(SURVEY_WORK)
	$(foreach level,xcorr_part xcorr_top,$(foreach stage,$(HOLD_STAGES),DB=$(SURVEY_BUILD)/$(level)/$(stage).odb \
	  REPORT=$(SURVEY_WORK)/hold_cells_$(level)_$(stage).txt $(PNR) scripts/hold_cells.tcl \
	  > $(SURVEY_WORK)/hold_cells_$(level)_$(stage).log 2>&1 &&)) true
	head -n 1 $(SURVEY_WORK)/hold_cells_*.txt
