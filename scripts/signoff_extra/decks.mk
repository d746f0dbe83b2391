# long deck runs on the final top GDS, kept out of the whole run for their time
# and memory; each passes only on a clean report
.PHONY: antenna-strict antenna-strict-fault drc-extra-rules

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
