# place and route: $(PNR) SCRIPT.tcl
PNR = laypnr -exit

# steps of the router's own, sourced by the layout stages
EXTRACTION_HOOK = tools/extraction_rules.tcl
ROUTE_REPAIR_HOOK = tools/routed_repair.tcl
ROUTER_OPTIONS_HOOK = tools/router_options.tcl

# simulation: $(SIM) -f FILES.f --top TOP --seed N
SIM = poppy sim

# equivalence with the RTL: $(EQUIV) LEVEL [NETLIST]
EQUIV = tools/eqcheck.sh

# synthesis into build/LEVEL: $(call synth_level,LEVEL[,LANES])
SYNTH_DEPENDS = tools/synth.tcl tools/tools.mk
synth_level = mkdir -p build/$(1) && gatesyn tools/synth.tcl $(1) build/$(1) $(2) > build/$(1)/synth.log 2>&1 || { tail -n 40 build/$(1)/synth.log; exit 1; }
