# Tool commands for the build. The Makefile names only these variables.

THREADS := 4

# Synthesis: $(SYNTH) TOP SDC OUT_DIR SOURCES [MACRO_LIBS]
SYNTH = SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl

# Place and route: $(PNR) SCRIPT, with DESIGN naming the level. The layout
# scripts call the router's hooks for what OpenROAD's commands leave out.
PNR_HOOKS := tools/pnr_hooks.tcl
PNR = PNR_HOOKS=$(PNR_HOOKS) laypnr -threads $(THREADS) -no_splash -exit

# Simulation: $(SIM) FILES.. --top TB
SIM = poppy sim --threads $(THREADS) --build-threads $(THREADS)

# Equivalence: $(EQUIV) --config JOB
EQUIV = eqcheck --threads $(THREADS)

# Layout netlist against RTL: $(EQUIV_LAYOUT) TOP NETLIST OUT_DIR SOURCES STAGES "BOXES" "LIBERTY"
EQUIV_LAYOUT = EQUIV_THREADS=$(THREADS) tools/equiv.sh
