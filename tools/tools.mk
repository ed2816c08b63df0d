SYNTHESIS_TOOL = gatesyn
LAYOUT_TOOL = /usr/local/bin/laypnr
SIMULATION_TOOL = poppy

# $(call synthesize,OUT_DIR,SOURCES): writes OUT_DIR/synth.v and the stages for equivalence
synthesize = $(SYNTHESIS_TOOL) --run-record $(1)/run.json tools/synth.tcl $(1) $(2)

# $(call count_by_module,OUT_DIR,SOURCES): writes OUT_DIR/cells_by_module.txt
count_by_module = $(SYNTHESIS_TOOL) tools/synth.tcl -modules $(1) $(2)

# the layout flow runs the layout tool where it would run OpenROAD, with OpenROAD's wire estimates
FLOW_TOOLS = OPENROAD_EXE=$(LAYOUT_TOOL) LAYER_PARASITICS_FILE=$(CURDIR)/tools/estimates.tcl

# the router's steps of a metal-only change: layers for the changed nets, antennas cured by bridges
MASK_ROUTE_STEPS = $(CURDIR)/tools/mask_route.tcl

# $(TIMER_COMPARE) OUT_DIR DEF CLOCKS: the worst result output path in OpenROAD and the layout tool, arc by arc
TIMER_COMPARE = tools/timer_compare.sh

# the checks' simulations: $(SIMULATE_CHECK) [--activity SAIF SCOPE FROM_PS TO_PS] FILE_LIST TOPS LOG [PLUSARGS..]
SIMULATE_CHECK = tools/simulate.sh

# $(call prove_rtl,OUT_DIR,NETLIST,STAGES,SOURCES): the netlist against the RTL, scan held off
prove_rtl = tools/equiv.sh $(1) $(2) $(3) $(4)

# $(BENCH_SIM) OUT_DIR RUN SOURCES..: one bench run in the four-state simulator
BENCH_SIM = tools/bench_sim.sh


# $(SIMULATE_TIMED) [--sdf SCOPE SDF] [--define NAME=VALUE].. [--activity SAIF SCOPE FROM_PS TO_PS] FILE_LIST TOPS LOG [PLUSARGS..]:
# a run with typical delays from SDF, or without delays, on one thread
SIMULATE_TIMED = tools/timed_sim.sh
