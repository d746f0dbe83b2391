# checks that the sign-off command does not make; CHECK_INPUTS=latest takes
# the newest database of each level in place of the final one
CHECK_INPUTS ?= final
CHECKS := build/checks
GATESIM ?= tools/gatesim.sh
GATESIM_CELLS := tests/gatesim/cells.f
TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
EXTRA := scripts/signoff_extra
PYTHON ?= python3

.PHONY: extra-checks mbist-netlist mbist-netlist-fault scan-shift scan-shift-fault
.PHONY: flat-timing flat-timing-fault targets targets-fault restart-latency restart-latency-fault

extra-checks:
	status=0; for check in fourstate mbist-netlist scan-shift flat-timing targets em flat-supply; do \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "extra check failed: $$check"; }; \
	done; exit $$status

# memory test on the final netlists
mbist_run = rm -rf $(1) && mkdir -p $(1) \
  && $(PYTHON) $(EXTRA)/netlists.py --inputs $(CHECK_INPUTS) --list $(1)/netlists.f --monitors $(1)/monitors.svh $(2) \
  && { status=0; $(GATESIM) $(1)/run.log xcorr_mbist_tb $(GATESIM_CELLS) -f $(1)/netlists.f \
  tests/gatesim/xcorr_bist_monitor.sv tests/gatesim/xcorr_mbist_tb.sv +incdir+$(1) $(3) || status=$$?; \
  grep -E '^(fault|mismatch|mbist_done|[0-9]+ of|FIGURE|ERROR|FATAL)' $(1)/run.log; exit $$status; }

mbist-netlist:
	$(call mbist_run,$(CHECKS)/mbist)
	grep -qx 'FIGURE mbist_macros_passed 18' $(CHECKS)/mbist/run.log

# read data bit 5 of the second accumulator of u_part1 stuck at 0
mbist-netlist-fault:
	! ( $(call mbist_run,$(CHECKS)/mbist-fault,--stuck 7 5) )
	grep -q '^mbist_done 1 .* mbist_fail 1$$' $(CHECKS)/mbist-fault/run.log
	grep -qx 'FIGURE mbist_macros_passed 17' $(CHECKS)/mbist-fault/run.log

# scan shift through every chain; $(2) replaces the partition netlist
scan_run = rm -rf $(1) && mkdir -p $(1) \
  && $(PYTHON) $(EXTRA)/netlists.py --inputs $(CHECK_INPUTS) --json $(1)/netlists.json --list $(1)/netlists.f \
  && $(PYTHON) $(EXTRA)/scan_chains.py trace --top $$(sed -n 1p $(1)/netlists.f) --part $(if $(2),$(2),$$(sed -n 2p $(1)/netlists.f)) \
  --json $(1)/chains.json --plusargs $(1)/chains.args \
  && { status=0; $(GATESIM) $(1)/run.log xcorr_scan_tb $(GATESIM_CELLS) $$(sed -n 1p $(1)/netlists.f) \
  $(if $(2),$(2),$$(sed -n 2p $(1)/netlists.f)) tests/gatesim/xcorr_scan_tb.sv -f $(1)/chains.args || status=$$?; \
  grep -E '^(chain|FIGURE|ERROR|FATAL)' $(1)/run.log; exit $$status; }

scan-shift:
	$(call scan_run,$(CHECKS)/scan)
	grep -qx 'FIGURE scan_chains_passed 8' $(CHECKS)/scan/run.log

# The unbroken chains must pass first. A copy of the partition netlist then
# has one scan input of chain 3 tied low, which the tracer must refuse and
# the shift must show with the unbroken lengths. A copy of the top netlist
# with one flop taken off chain 5 must fail as a flop left off by no rule.
scan-shift-fault: scan-shift
	rm -rf $(CHECKS)/scan-fault && mkdir -p $(CHECKS)/scan-fault
	$(PYTHON) $(EXTRA)/scan_chains.py bypass $$(sed -n 1p $(CHECKS)/scan/netlists.f) $(CHECKS)/scan-fault/top.v --chain 5 --position 100
	! $(PYTHON) $(EXTRA)/scan_chains.py trace --top $(CHECKS)/scan-fault/top.v --part $$(sed -n 2p $(CHECKS)/scan/netlists.f) \
	  --json $(CHECKS)/scan-fault/bypass.json --plusargs $(CHECKS)/scan-fault/bypass.args > $(CHECKS)/scan-fault/bypass.log
	grep '^MISS' $(CHECKS)/scan-fault/bypass.log
	grep -q '^MISS 1 scan flops on no chain and not kept off by name: ' $(CHECKS)/scan-fault/bypass.log
	$(PYTHON) $(EXTRA)/scan_chains.py cut $$(sed -n 2p $(CHECKS)/scan/netlists.f) $(CHECKS)/scan-fault/part.v --chain 3 --position 10
	! $(PYTHON) $(EXTRA)/scan_chains.py trace --top $$(sed -n 1p $(CHECKS)/scan/netlists.f) --part $(CHECKS)/scan-fault/part.v \
	  --json $(CHECKS)/scan-fault/chains.json --plusargs $(CHECKS)/scan-fault/chains.args 2> $(CHECKS)/scan-fault/trace.log
	cat $(CHECKS)/scan-fault/trace.log
	grep -q 'chain 3: the chain from scan_in\[3\] stops after 10 flops' $(CHECKS)/scan-fault/trace.log
	! $(GATESIM) $(CHECKS)/scan-fault/run.log xcorr_scan_tb $(GATESIM_CELLS) $$(sed -n 1p $(CHECKS)/scan/netlists.f) \
	  $(CHECKS)/scan-fault/part.v tests/gatesim/xcorr_scan_tb.sv -f $(CHECKS)/scan/chains.args
	grep -E '^(FIGURE|ERROR)' $(CHECKS)/scan-fault/run.log
	grep -qx 'FIGURE scan_chains_passed 7' $(CHECKS)/scan-fault/run.log
	grep -q 'chain 3 does not shift' $(CHECKS)/scan-fault/run.log

# setup and hold of both levels flat, every mode at both corners
flat-timing:
	$(PYTHON) $(EXTRA)/flat_timing.py --runner "$(PNR)" --inputs $(CHECK_INPUTS) --out $(CHECKS)/flat

# 40 delay cells ahead of one partition input flop must show at that flop in
# one of the four copies
flat-timing-fault:
	rm -rf $(CHECKS)/flat-fault && mkdir -p $(CHECKS)/flat-fault
	$(PYTHON) $(EXTRA)/netlists.py --inputs $(CHECK_INPUTS) --list $(CHECKS)/flat-fault/netlists.f
	$(PYTHON) $(EXTRA)/slow_path.py $$(sed -n 2p $(CHECKS)/flat-fault/netlists.f) $(CHECKS)/flat-fault/part.v | tee $(CHECKS)/flat-fault/slow.txt
	! $(PYTHON) $(EXTRA)/flat_timing.py --runner "$(PNR)" --inputs $(CHECK_INPUTS) --out $(CHECKS)/flat-fault \
	  --part-netlist $(CHECKS)/flat-fault/part.v > $(CHECKS)/flat-fault/check.log
	grep -E '^(FIGURE flat_func_slow|func slow)' $(CHECKS)/flat-fault/check.log
	flop=$$(sed -n 's|.* ahead of \\\(.*\)/D$$|\1|p' $(CHECKS)/flat-fault/slow.txt); \
	  grep -qE "func slow: worst setup endpoint u_part[0-3]/$$(printf '%s' "$$flop" | sed 's/[][\\.$$*]/\\&/g')/D slack -" $(CHECKS)/flat-fault/check.log

# floorplan, taps, layers, chains, TopMetal2 spacing, trunks and the restart latency
targets: restart-latency
	mkdir -p $(CHECKS)/targets
	status=0; $(PYTHON) $(EXTRA)/targets.py --inputs $(CHECK_INPUTS) --tech-lef $(TECH_LEF) \
	  --listed-utilization $(PART_LISTED_UTILIZATION) \
	  > $(CHECKS)/targets/check.log 2>&1 || status=$$?; cat $(CHECKS)/targets/check.log; exit $$status

# the latency at each partition's restart pin, on the RTL, where the
# assertion in xcorr_top runs too, and on the netlists
restart-latency:
	rm -rf $(CHECKS)/latency && mkdir -p $(CHECKS)/latency
	grep -q 'restart_latency: assert property' rtl/xcorr_top.sv
	ls rtl/*.sv > $(CHECKS)/latency/rtl.f
	status=0; $(GATESIM) $(CHECKS)/latency/rtl.log xcorr_latency_tb $(GATESIM_CELLS) -f $(CHECKS)/latency/rtl.f \
	  tests/gatesim/xcorr_latency_tb.sv || status=$$?; grep -E '^(FIGURE|ERROR)' $(CHECKS)/latency/rtl.log; exit $$status
	$(PYTHON) $(EXTRA)/netlists.py --inputs $(CHECK_INPUTS) --list $(CHECKS)/latency/netlists.f
	status=0; $(GATESIM) $(CHECKS)/latency/netlist.log xcorr_latency_tb $(GATESIM_CELLS) -f $(CHECKS)/latency/netlists.f \
	  tests/gatesim/xcorr_latency_tb.sv || status=$$?; grep -E '^(FIGURE|ERROR)' $(CHECKS)/latency/netlist.log; exit $$status

# one partition's restart a cycle late must trip the assertion
restart-latency-fault:
	rm -rf $(CHECKS)/latency-fault && mkdir -p $(CHECKS)/latency-fault
	cp -r rtl $(CHECKS)/latency-fault/
	patch -s -p1 -d $(CHECKS)/latency-fault < tests/gatesim/latency_fault.patch
	ls $(CHECKS)/latency-fault/rtl/*.sv > $(CHECKS)/latency-fault/rtl.f
	! $(GATESIM) $(CHECKS)/latency-fault/run.log xcorr_latency_tb $(GATESIM_CELLS) -f $(CHECKS)/latency-fault/rtl.f \
	  tests/gatesim/xcorr_latency_tb.sv
	grep -E '^FIGURE' $(CHECKS)/latency-fault/run.log
	line=$$(grep -n 'restart_latency: assert property' $(CHECKS)/latency-fault/rtl/xcorr_top.sv | cut -d: -f1); \
	  grep -q "xcorr_top.sv:$$line: .*assertion failed" $(CHECKS)/latency-fault/run.log

# A copy of the top layout has a TopMetal2 strap laid 3 um beside a wide one,
# the trunk net to u_part1 without its rule and one VDD tap on TopMetal1. Each
# must fail its own measure.
targets-fault: restart-latency-fault
	rm -rf $(CHECKS)/targets-fault && mkdir -p $(CHECKS)/targets-fault
	$(PYTHON) $(EXTRA)/close_strap.py --inputs $(CHECK_INPUTS) $(CHECKS)/targets-fault/strap.def
	net=$$(grep -m1 -E '^    - \S+ .*\( u_part1 clk \).*NONDEFAULTRULE' $(CHECKS)/targets-fault/strap.def | awk '{print $$2}'); \
	  test -n "$$net" && echo "$$net" > $(CHECKS)/targets-fault/trunk_net && \
	  awk -v net="$$net" '$$1 == "-" && $$2 == net { sub(/ \+ NONDEFAULTRULE [^ ]+/, "") } \
	    /^    - VDD \+ NET VDD/ { tap = 1 } tap && /LAYER TopMetal2/ { sub(/TopMetal2/, "TopMetal1"); tap = 0 } { print }' \
	    $(CHECKS)/targets-fault/strap.def > $(CHECKS)/targets-fault/top.def
	rm $(CHECKS)/targets-fault/strap.def
	! $(PYTHON) $(EXTRA)/targets.py --inputs $(CHECK_INPUTS) --tech-lef $(TECH_LEF) \
	  --listed-utilization $(PART_LISTED_UTILIZATION) \
	  --top-def $(CHECKS)/targets-fault/top.def > $(CHECKS)/targets-fault/check.log 2>&1
	grep -E '^ *MISS' $(CHECKS)/targets-fault/check.log
	grep -q '^MISS xcorr_top TopMetal2 spacing: [1-9]' $(CHECKS)/targets-fault/check.log
	grep -qF "$$(cat $(CHECKS)/targets-fault/trunk_net) (no non-default rule)" $(CHECKS)/targets-fault/check.log
	grep -qE '^  MISS supply taps: VDD has [23] north and [23] south .* 1 on other layers' $(CHECKS)/targets-fault/check.log
