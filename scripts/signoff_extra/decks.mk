# long deck runs on the final top GDS, kept out of the whole run for their time
# and memory; each passes only on a clean report
.PHONY: antenna-strict antenna-strict-fault drc-extra-rules drc-merged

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
# runs from a root of its own whose build folder links the two levels' outputs
# and holds no sign-off run of the partition, so that sign-off does not take
# the partition as a signed-off black box. Give it the machine to itself.
MERGED_ROOT := build/merged_drc/root
drc-merged: build/xcorr_top/final.gds build/xcorr_part/final.gds
	rm -rf build/merged_drc && mkdir -p $(MERGED_ROOT)/build
	for d in $(filter-out build,$(wildcard *)); do ln -s $(CURDIR)/$$d $(MERGED_ROOT)/$$d; done
	for d in xcorr_top xcorr_part; do ln -s $(CURDIR)/build/$$d $(MERGED_ROOT)/build/$$d; done
	cd $(MERGED_ROOT) && signoff run signoff/xcorr_top_merged_drc.toml --only drc -j $(THREADS) \
	  --out $(CURDIR)/build/signoff/xcorr_top_merged_drc
