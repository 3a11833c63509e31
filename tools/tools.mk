# Tool set of the Oropesa-ISP build: synthesis, layout, simulation and equivalence

SYNTHESIS := gatesyn
LAYOUT := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck
SIMULATOR := poppy

# Synthesis
# $(1): output folder, $(2): log file
define run_synthesis
SYNTH_OUT=$(1) SYNTH_LIBS="$(SYNTH_LIBS)" TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_UNITS="$(SYNTH_UNITS)" SYNTH_SOURCES="$(RTL_SOURCES)" \
SYNTH_SDC=$(FUNC_SDC) $(SYNTHESIS) tools/synth.tcl > $(2) 2>&1
endef

# Layout script on a saved stage
# $(1): script, $(2): its settings as NAME=value, $(3): log file
define run_layout
$(2) $(LAYOUT) -exit -no_splash -threads $(THREADS) $(1) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef
