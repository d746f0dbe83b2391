# long deck runs on the final top GDS, kept out of the whole run for their time
# and memory; each passes only on a clean report
.PHONY: antenna-strict antenna-strict-fault drc-extra-rules drc-merged drc-merged-markers drc-merged-markers-fault

antenna-strict: build/xcorr_top/final.gds
	bash scripts/signoff_extra/antenna_strict.sh $< xcorr_top build/checks/antenna-strict

# a gate tied to a 100 um Metal1 plate with no diode must fail the run
antenna-strict-fault:
	rm -rf build/checks/antenna-strict-fault && mkdir -p build/checks/antenna-strict-fault
	$(KLAYOUT) -zz -r scripts/signoff_extra/antenna_fault.py -rd out=build/checks/antenna-strict-fault/fault.gds
	! bash scripts/signoff_extra/antenna_strict.sh build/checks/antenna-strict-fault/fault.gds antenna_fault \
	  build/checks/antenna-strict-fault
	grep -q "<category>'Ant.b_Metal1'</category>" build/checks/antenna-strict-fault/antenna.lyrdb

# the kit's extra DRC rules, which the whole run and a release leave out at this size
drc-extra-rules: build/xcorr_top/final.gds
	signoff run signoff/xcorr_top_extra_rules.toml --only drc -j $(THREADS) --out build/signoff/xcorr_top_extra_rules

# sign-off's drc check on the final top GDS with the partitions merged in. It
# runs from a root of its own, with a copy of the partition's views and its
# own output folder, so that no passed run of the partition lies near either
# and sign-off does not take the partition as a signed-off black box, as it
# did when both sat in a build that held one. The run fails if sign-off still
# names the partition as a black box. Give it the machine to itself.
MERGED_ROOT := build/merged_drc/root
MERGED_OUT := build/merged_drc/signoff
PART_VIEW_FILES := final.gds final.def xcorr_part.lef $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,xcorr_part_$(corner).lib)
drc-merged: build/xcorr_top/final.gds build/xcorr_part/final.gds
	rm -rf build/merged_drc && mkdir -p $(MERGED_ROOT)/build/xcorr_part
	for d in $(filter-out build,$(wildcard *)); do ln -s $(CURDIR)/$$d $(MERGED_ROOT)/$$d; done
	ln -s $(CURDIR)/build/xcorr_top $(MERGED_ROOT)/build/xcorr_top
	for f in $(PART_VIEW_FILES); do cp build/xcorr_part/$$f $(MERGED_ROOT)/build/xcorr_part/; done
	cd $(MERGED_ROOT) && { signoff run signoff/xcorr_top_merged_drc.toml --only drc -j $(THREADS) \
	  --out $(CURDIR)/$(MERGED_OUT)/xcorr_top_merged_drc > $(CURDIR)/build/merged_drc/run.log 2>&1; \
	  status=$$?; cat $(CURDIR)/build/merged_drc/run.log; \
	  if grep -q 'black boxes, not checked inside: xcorr_part' $(CURDIR)/build/merged_drc/run.log; then \
	    echo "drc-merged: sign-off took the partition as a black box, so nothing was merged"; exit 1; fi; \
	  exit $$status; }

# Sign-off takes the kit's SRAMs at the top as black boxes but checks those
# inside a merged partition, whose own GDS holds them. This check places every
# marker of the merged run and fails on one outside the kit's SRAMs.
MERGED_REPORTS = $(wildcard $(MERGED_OUT)/xcorr_top_merged_drc/drc/*.lyrdb)
SRAM_LEFS = $(foreach size,16 32 64,$(firstword $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x$(size)_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x$(size)_c2_bm_bist.lef)))
merged_markers = $(PYTHON) scripts/signoff_extra/merged_markers.py --top-def build/xcorr_top/final.def \
  --part-def build/xcorr_part/final.def --lef $(SRAM_LEFS) --reports $(1)

drc-merged-markers:
	test -n "$(MERGED_REPORTS)" || { echo "no report of the merged DRC run; run make drc-merged first"; exit 1; }
	mkdir -p build/checks && $(call merged_markers,$(MERGED_REPORTS)) > build/checks/merged_markers.txt; \
	  status=$$?; cat build/checks/merged_markers.txt; exit $$status

# one marker of the run moved into the top's own logic must fail
drc-merged-markers-fault:
	test -n "$(MERGED_REPORTS)" || { echo "no report of the merged DRC run; run make drc-merged first"; exit 1; }
	rm -rf build/checks/merged-markers-fault && mkdir -p build/checks/merged-markers-fault
	for report in $(MERGED_REPORTS); do cp $$report build/checks/merged-markers-fault/; done
	report=$$(grep -l 'edge-pair: (' build/checks/merged-markers-fault/*.lyrdb | head -n 1); \
	  sed -i '0,/edge-pair: (\([0-9.]*\),\([0-9.]*\);/s//edge-pair: (2000.000,300.000;/' $$report
	! $(call merged_markers,build/checks/merged-markers-fault/*.lyrdb) > build/checks/merged-markers-fault/check.log
	cat build/checks/merged-markers-fault/check.log
	grep -q '^MISS .* at (2000.000, 300.000) lies outside every kit SRAM' build/checks/merged-markers-fault/check.log
