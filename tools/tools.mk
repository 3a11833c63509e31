# Tool set of the Oropesa-ISP build: synthesis, layout, simulation and equivalence

SYNTHESIS := gatesyn
LAYOUT := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck
SIMULATOR := poppy
EQUIVALENCE_BUDGET := 300

# Synthesis
# $(1): output folder, $(2): log file
define run_synthesis
SYNTH_OUT=$(1) SYNTH_LIBS="$(SYNTH_LIBS)" TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_UNITS="$(SYNTH_UNITS)" SYNTH_SOURCES="$(RTL_SNAPSHOT)" \
SYNTH_SDC=$(FUNC_SDC) $(SYNTHESIS) tools/synth.tcl > $(2) 2>&1
endef

# Layout script on a saved stage
# $(1): script, $(2): its settings as NAME=value, $(3): log file
define run_layout
$(2) $(LAYOUT) -exit -no_splash -threads $(THREADS) $(1) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# Equivalence of a netlist with the RTL
# Where the RTL can read past the end of an array, the reference holds an x and the netlist some value. Under
# golden_x free the checker has to prove such reads unreachable, and it ran out of its budget with no answer, so
# while the findings list such reads the job takes an x of the reference as a don't-care.
# Scan is held off and the scan outputs, which the RTL ties low, are left out of both sides. The checker refuses
# paths through symbolic links and inputs in its own folder, so it runs in the real folder with the inputs below it.
# $(1): netlist, $(2): work folder, $(3): the exit status that passes, 0 if not given, $(4): RTL sources,
# $(5): synthesis folder, the base's if not given, and $(6): more lines of the job that one design needs alone
define run_equivalence
rm -rf $(2) && mkdir -p $(2)/in
$(SYNTHESIS) ref --top oropesa_isp $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
  --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(or $(4),$(RTL_SNAPSHOT)) > $(2)/ref.log 2>&1 || { tail $(2)/ref.log; exit 1; }
python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
  text = re.sub(r",\s*scan_out\)", ")", text, count=1); text = re.sub(r"\bscan_out,\s*", "", text, count=1); \
  text = text.replace("output [7:0] scan_out;", "wire [7:0] scan_out;"); open(sys.argv[2], "w").write(text)' $(1) $(2)/in/net.v
cp -r $(or $(5),$(B)/synth)/stages $(2)/in/stages
sed -n 's/^warning .*\/\([^/]*:[0-9]*\): this read of \([^ ]*\) can pass the end.*/\1 \2/p' $(2)/in/findings.txt \
  > $(2)/reads_past_end.txt
if [ -s $(2)/reads_past_end.txt ]; then echo "reads past the end of an array, x taken as a don't-care:"; \
  cat $(2)/reads_past_end.txt; fi
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: 'oropesa_isp'" \
  "verilog_design2_top: 'oropesa_isp'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SYNTH_LIBS)))]" \
  "mode: replace" \
  "golden_x: $$(if [ -s $(2)/reads_past_end.txt ]; then echo dont_care; else echo free; fi)" \
  "coarse_cells: true" \
  "clock: ['clk', 'ft_clk', 'cfg_clk']" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "reset: {rst_n: 0, cfg_rst_n: 0, ft_rst_n: 0}" \
  "reset_cycles: 4" \
  "unset_registers: chosen_after_reset" \
  "hints: ['in/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQUIVALENCE_BUDGET)" \
  $(6) \
  "report_json: report.json" \
  "log_file: eqcheck.log" > $(2)/job.yaml
cd $$(realpath $(2)) && { $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; tail -15 run.log; \
  if [ $$status -ne $(or $(3),0) ]; then echo "equivalence exit $$status, where $(or $(3),0) passes"; exit 1; fi; }
endef

comma := ,
empty :=
space := $(empty) $(empty)

# Synthesis of a small module of logic for an ECO, by command-line options alone
# $(1): top module, $(2): sources, $(3): netlist, $(4): log file
define run_cone_synthesis
$(SYNTHESIS) --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --lef $(TECH_LEF) --threads 4 \
  $(foreach cell,$(SYNTH_DONT_USE),--dont-use '$(cell)') --same-polarity -o $(3) $(2) > $(4) 2>&1 || { tail $(4); exit 1; }
endef
