PYTHON ?= python3
OPENROAD ?= openroad
THREADS ?= 4

# figures of the integration notes, from the final build, its sign-off
# reports and the own checks; INTEGRATION_BUILD names another build
INTEGRATION_BUILD ?= build
INTEGRATION_WORK ?= build/integration
INTEGRATION_SDC ?= constraints/xcorr_top.sdc
# the sign-off runs to report; RELEASE=1 takes those of signoff run --release
INTEGRATION_RUNS ?= $(if $(RELEASE),--signoff-top $(INTEGRATION_BUILD)/signoff/rel_xcorr_top \
  --signoff-part $(INTEGRATION_BUILD)/signoff/rel_xcorr_part)
INTEGRATION_FIGURES = $(PYTHON) scripts/integration_figures.py --build $(INTEGRATION_BUILD) --sdc $(INTEGRATION_SDC) \
  --timer "$(OPENROAD)" --threads $(THREADS)

.PHONY: integration-figures integration-figures-fault

integration-figures:
	$(INTEGRATION_FIGURES) $(INTEGRATION_RUNS) --work $(INTEGRATION_WORK) --out doc/integration_figures.rst

# A sign-off report that is missing must stop the generator with a message
# and leave no figures file behind.
integration-figures-fault:
	rm -rf $(INTEGRATION_WORK)/fault && mkdir -p $(INTEGRATION_WORK)/fault
	! $(INTEGRATION_FIGURES) --signoff-top $(INTEGRATION_WORK)/fault/none --work $(INTEGRATION_WORK)/fault \
	  --out $(INTEGRATION_WORK)/fault/figures.rst > $(INTEGRATION_WORK)/fault/run.log 2>&1
	cat $(INTEGRATION_WORK)/fault/run.log
	grep -q '^integration figures: no sign-off report of xcorr_top: ' $(INTEGRATION_WORK)/fault/run.log
	test ! -e $(INTEGRATION_WORK)/fault/figures.rst

# spare islands of each routed level, as tables for the integration notes
SPARE_ISLANDS = $(PYTHON) scripts/spare_islands.py
.PHONY: spare-islands spare-islands-fault

spare-islands: $(INTEGRATION_BUILD)/xcorr_part/final.def $(INTEGRATION_BUILD)/xcorr_top/final.def
	$(foreach level,xcorr_part xcorr_top,$(SPARE_ISLANDS) --level $(level) \
	  --def $(INTEGRATION_BUILD)/$(level)/final.def --rst doc/integration_spares_$(level).rst &&) true

# a DEF without one island's cells must fail the check
spare-islands-fault: build/xcorr_part/final.def
	mkdir -p build/xcorr_part/fault
	awk '/^COMPONENTS/,/^END COMPONENTS/ { if ($$2 ~ /^spare_i05_/) next } { print }' $< \
	  > build/xcorr_part/fault/spares_deleted.def
	status=0; $(SPARE_ISLANDS) --level xcorr_part --def build/xcorr_part/fault/spares_deleted.def \
	  > build/xcorr_part/fault/spares.log 2>&1 || status=$$?; \
	  cat build/xcorr_part/fault/spares.log; \
	  test $$status -eq 1 && grep -q '^MISS spare_i05 has none' build/xcorr_part/fault/spares.log
