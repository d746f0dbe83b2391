FOURSTATE_SIM ?= tools/fourstate.sh
FOURSTATE_OUT ?= build/fourstate
FOURSTATE_TOP = xcorr_fourstate_tb
FOURSTATE_LIST = tests/fourstate/fourstate.f

# the RTL by default, or the final netlists of both levels
FOURSTATE_DESIGN ?= $(sort $(wildcard rtl/*.sv))

.PHONY: fourstate fourstate-fault

fourstate:
	mkdir -p $(FOURSTATE_OUT)
	status=0; $(FOURSTATE_SIM) $(FOURSTATE_OUT)/run.log $(FOURSTATE_TOP) $(FOURSTATE_LIST) $(FOURSTATE_DESIGN) || status=$$?; \
	  grep -E '^(unknown|FIGURE|ERROR|FATAL)' $(FOURSTATE_OUT)/run.log; \
	  test $$status -eq 0 && grep -qx 'FIGURE fourstate_unknown_outputs 0' $(FOURSTATE_OUT)/run.log

# the check must fail on a copy of the RTL whose in_ready flop has no reset
fourstate-fault:
	rm -rf $(FOURSTATE_OUT)/fault
	mkdir -p $(FOURSTATE_OUT)/fault
	cp -r rtl $(FOURSTATE_OUT)/fault/
	patch -s -p1 -d $(FOURSTATE_OUT)/fault < tests/fourstate/fault.patch
	status=0; $(FOURSTATE_SIM) $(FOURSTATE_OUT)/fault/run.log $(FOURSTATE_TOP) $(FOURSTATE_LIST) $(FOURSTATE_OUT)/fault/rtl/*.sv || status=$$?; \
	  grep -E '^(unknown output|FIGURE)' $(FOURSTATE_OUT)/fault/run.log; \
	  test $$status -ne 0 && grep -q '^unknown output in_ready:' $(FOURSTATE_OUT)/fault/run.log \
	    && grep -q '^FIGURE fourstate_unknown_outputs [1-9]' $(FOURSTATE_OUT)/fault/run.log
