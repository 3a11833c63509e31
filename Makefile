# Oropesa-ISP build: synthesis, floorplan and placement, each redone only when the content of its inputs changes

BUILD_DIR ?= build/oropesa_isp
THREADS ?= 4

# The layout repeats exactly only at one thread count, so it keeps its own whatever THREADS says
LAYOUT_THREADS := 8

include tools/tools.mk

B := $(BUILD_DIR)
E := build/oropesa_isp_eco
C := build/oropesa_isp_compact
F := build/oropesa_isp_fast
# The fast grade's release 1.3 and its released layout with the slot-release mend in metal alone
FR := build/oropesa_isp_fast_release
FM := build/oropesa_isp_fast_mend
# Install places of the kit and the flow, where the environment does not give them
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Sources, the package first
RTL_SOURCES := rtl/oropesa_pkg.sv $(filter-out rtl/oropesa_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/func.sdc
FLOW_SDC := constraints/flow.sdc
SHIFT_SDC := constraints/shift.sdc

# Libraries
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(SRAM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
SYNTH_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
              $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
             $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*
SYNTH_UNITS := pix_in strip_buf color_path motion_search ref_rows ir_diff axi_mgr cfg_port cfg_regs ft_pipe

# Layout flow
FLOORPLAN_SCRIPTS := flow/scan_swap.tcl flow/macros.tcl flow/macro_place.tcl flow/capture_regions.tcl flow/pdn.tcl flow/pdn_check.tcl flow/write_views.tcl
PLACE_SCRIPTS := flow/scan_enable_tree.tcl flow/place_repair.tcl flow/first_place.tcl flow/scan_stitch.tcl flow/ties.tcl flow/pins.tcl flow/macros.tcl flow/write_views.tcl
CTS_SCRIPTS := flow/post_cts.tcl flow/macro_clock.tcl flow/port_buffers.tcl flow/write_views.tcl flow/stage_timing.tcl
DETAIL_ROUTE_SCRIPTS := flow/decaps.tcl flow/write_views.tcl
ROUTE_SCRIPTS := flow/pre_global_route.tcl flow/port_net_names.tcl flow/port_ties.tcl flow/macro_antennas.tcl flow/write_views.tcl flow/stage_timing.tcl
ORFS_RESULTS := $(B)/orfs/results/ihp-sg13g2/oropesa_isp/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
        WORK_HOME=$(abspath $(B))/orfs FLOW_VARIANT=base OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(LAYOUT_THREADS) \
        SYNTH_NETLIST_FILES=$(abspath $(B))/synth/synth.v $(ORFS_ARGS)

.PHONY: all margins density fill-timing synth floorplan place cts grt route final gds picture layout-picture timing check-floorplan \
        check-floorplan-bad equivalence early clean signoff feed-points
all: gds picture layout-picture

# Content stamps
# A stamp holds the hash of a stage's input files, their names and any options given after them, and is rewritten
# only when that changes, so make compares the stage's output against the last change of content rather than of
# dates.
define content_stamp
	@mkdir -p $(@D)
	@{ echo $(1) $(2); cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

.FORCE:

# Synthesis of one copy of the sources
# $(1): build folder, $(2): sources, $(3): what the sources need first, $(4): settings that the synthesis reads
define synthesis_flow
$(1)/stamps/synth.hash: $(3) .FORCE
	$$(call content_stamp,$(2) $$(FUNC_SDC) tools/synth.tcl tools/tools.mk $$(SYNTH_LIBS) $$(TECH_LEF) $(4))

# Synthesis and the equivalence check both read this copy of the sources, so that they see the same RTL
$(1)/synth/synth.v: RTL_SNAPSHOT = $(addprefix $(1)/synth/rtl/,$(notdir $(RTL_SOURCES)))
$(1)/synth/synth.v: $(1)/stamps/synth.hash
	rm -rf $(1)/synth
	mkdir -p $(1)/synth/rtl
	cp $(2) $(1)/synth/rtl/
	$$(call run_synthesis,$(1)/synth,$(1)/synth/synth.log) || { tail -20 $(1)/synth/synth.log; exit 1; }
	python3 flow/count_cells.py $(1)/synth/synth.v > $(1)/synth/cells_by_unit.txt
	cat $(1)/synth/cells_by_unit.txt
endef

# Layout of one design from its netlist to the filled GDS, each stage saved as a database and a DEF
# $(1): build folder, $(2): the flow's results folder, $(3): the flow's command, $(4): flow settings files
define layout_flow
$(1)/stamps/floorplan.hash: $(1)/synth/synth.v .FORCE
	$$(call content_stamp,$(1)/synth/synth.v $$(FUNC_SDC) $$(FLOW_SDC) $(4) $$(FLOORPLAN_SCRIPTS))

$(1)/stamps/place.hash: $(1)/floorplan.def .FORCE
	$$(call content_stamp,$(1)/floorplan.def $$(FUNC_SDC) $$(FLOW_SDC) $(4) $$(PLACE_SCRIPTS) flow/count_cells.py)

$(1)/stamps/cts.hash: $(1)/placed.def .FORCE
	$$(call content_stamp,$(1)/placed.def $$(FUNC_SDC) $$(FLOW_SDC) $(4) $$(CTS_SCRIPTS))

$(1)/stamps/grt.hash: $(1)/cts.def .FORCE
	$$(call content_stamp,$(1)/cts.def $$(FUNC_SDC) $$(FLOW_SDC) $(4) $$(ROUTE_SCRIPTS))

$(1)/stamps/route.hash: $(1)/grt.def .FORCE
	$$(call content_stamp,$(1)/grt.def $(4) $$(DETAIL_ROUTE_SCRIPTS))

# Floorplan: scan swap, macros, rows and the power grid
$(1)/floorplan.def: $(1)/stamps/floorplan.hash
	@mkdir -p $(2)
	rm -f $(2)/1_* $(2)/2_*
	cp $(1)/synth/synth.v $(2)/1_2_yosys.v
	cp $$(FLOW_SDC) $(2)/1_2_yosys.sdc
	$(3) do-1_synth
	$(3) do-floorplan
	$$(call run_layout,flow/write_views.tcl,STAGE=$(2)/2_floorplan.odb VIEWS=$(1)/floorplan,$(1)/floorplan.log)

# Placement: first global placement, scan stitch, pins, global and detailed placement
$(1)/placed.def: $(1)/stamps/place.hash
	rm -f $(2)/3_*
	$(3) do-place
	$$(call run_layout,flow/write_views.tcl,STAGE=$(2)/3_place.odb VIEWS=$(1)/placed,$(1)/placed.log)
	python3 flow/count_cells.py $(1)/placed.v > $(1)/placed_cells_by_unit.txt
	cat $(1)/placed_cells_by_unit.txt

# Clock trees, then setup and hold repair against them
$(1)/cts.def: $(1)/stamps/cts.hash
	rm -f $(2)/4_*
	$(3) do-cts
	$$(call run_layout,flow/write_views.tcl,STAGE=$(2)/4_cts.odb VIEWS=$(1)/cts,$(1)/cts.log)
	python3 flow/count_cells.py $(1)/cts.v > $(1)/cts_cells_by_unit.txt
	$$(call STAGE_TIMING,$(1)/cts.odb,placement,$(1)/cts_timing.log)
	sed -n '1,/^Clock /p' $(1)/cts_timing.log | grep -v "^read\|^\[INFO\|^generated\|^Clock"

# Global routing, judged before detailed routing
# Only this stage's results go: a later stage whose inputs come out unchanged is not run again, and keeps its own.
$(1)/grt.def: $(1)/stamps/grt.hash
	rm -f $(2)/5_1_*
	$(3) do-5_1_grt
	$$(call run_layout,flow/write_views.tcl,STAGE=$(2)/5_1_grt.odb VIEWS=$(1)/grt,$(1)/grt.log)
	$$(call STAGE_TIMING,$(1)/grt.odb,global_routing,$(1)/grt_timing.log)
	sed -n '1,/^Clock /p' $(1)/grt_timing.log | grep -v "^read\|^\[INFO\|^generated\|^Clock"

# Detailed routing, antenna repair and fill cells
$(1)/routed.def: $(1)/stamps/route.hash
	rm -f $(2)/5_2_* $(2)/5_3_* $(2)/5_route.* $(2)/6_*
	$(3) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$$(call run_layout,flow/write_views.tcl,STAGE=$(2)/5_route.odb VIEWS=$(1)/routed,$(1)/routed.log)

# Final database, DEF and netlist, timed on extracted parasitics
$(1)/final.def: $(1)/routed.def
	rm -f $(2)/6_*
	$(3) do-finish
	cp $(2)/6_final.def $(1)/final.def.new
	cp $(2)/6_final.v $(1)/final.v
	$$(call STAGE_TIMING,$(2)/6_final.odb,extracted,$(1)/final_timing.log)
	sed -n '1,/^Clock /p' $(1)/final_timing.log | grep -v "^read\|^\[INFO\|^generated\|^Clock"
	mv $(1)/final.def.new $$@

$(1)/stamps/fill.hash: .FORCE
	$$(call content_stamp,flow/fill.py,$(5))

$(1)/final.gds: $(1)/final.def $(1)/stamps/fill.hash
	rm -f $(2)/6_final.gds $(2)/6_1_merged.gds
	$(3) do-gds
	$$(call FILL,$(2)/6_final.gds,$$@,$(1)/fill.log,$(5))

# Picture of the placed design
$(1)/placed.png: $(1)/placed.def
	rm -f $$@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1)/placed.def PICTURE_PNG=$$(abspath $$@) \
	  PICTURE_LEFS="$$(TECH_LEF) $$(SC_LEF) $$(MACRO_LEFS)" \
	  openroad -no_init -exit flow/picture.tcl > $(1)/picture.log 2>&1 || { tail $(1)/picture.log; exit 1; }

# Picture of the routed layout
$(1)/final.png: $(1)/final.def
	rm -f $$@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1)/final.def PICTURE_PNG=$$(abspath $$@) \
	  PICTURE_LEFS="$$(TECH_LEF) $$(SC_LEF) $$(MACRO_LEFS)" \
	  openroad -no_init -exit flow/layout_picture.tcl > $(1)/layout_picture.log 2>&1 \
	  || { tail $(1)/layout_picture.log; exit 1; }
endef

# Layout of the cells and macros merged into the routed design, then metal fill in the block's top cell, since the
# chip's fill does not enter the block
PYTHON_EXE ?= python3
FILL = $(PYTHON_EXE) flow/fill.py $(1) $(basename $(2)).new.gds --threads $(THREADS) $(4) > $(3) 2>&1 || { tail $(3); exit 1; }; \
  sed -n '/^layer/,/^$$/p' $(3); mv $(basename $(2)).new.gds $(2)

# Base revision
RTL_SNAPSHOT := $(addprefix $(B)/synth/rtl/,$(notdir $(RTL_SOURCES)))
$(eval $(call synthesis_flow,$(B),$(RTL_SOURCES),))
$(eval $(call layout_flow,$(B),$(ORFS_RESULTS),$(ORFS),flow/config.mk))

synth: $(B)/synth/synth.v
floorplan: $(B)/floorplan.def
place: $(B)/placed.def
cts: $(B)/cts.def
grt: $(B)/grt.def
route: $(B)/routed.def
final: $(B)/final.def
gds: $(B)/final.gds
picture: $(B)/placed.png
layout-picture: $(B)/final.png

# Floorplan and scan targets
check-floorplan: $(B)/placed.def
	python3 scripts/check_floorplan.py $(B)/placed.def flow/config.mk

# The check must reject a placement with a rotated macro, and for that reason
check-floorplan-bad:
	@mkdir -p $(B)
	@if python3 scripts/check_floorplan.py tests/cases/rotated_macro.def flow/config.mk > $(B)/check_floorplan_bad.log; then \
	  cat $(B)/check_floorplan_bad.log; echo "check_floorplan passed a placement with a rotated macro"; exit 1; fi
	@grep "faces S, not N" $(B)/check_floorplan_bad.log
	@echo "check_floorplan rejects tests/cases/rotated_macro.def, as it should"

# Equivalence of the placed, scan-stitched netlist with the RTL
equivalence: $(B)/placed.def
	$(call run_equivalence,$(B)/placed.v,$(B)/equivalence)

# The check must find the difference in a netlist whose cfg_ack output buffer is an inverter
.PHONY: equivalence-bad
equivalence-bad: $(B)/placed.def
	$(call invert_ack,$(B)/placed.v,$(B)/inverted_ack.v)
	$(call run_equivalence,$(B)/inverted_ack.v,$(B)/equivalence_bad,1)

# $(1): netlist, $(2): its copy with the inverter
define invert_ack
python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
  text, count = re.subn(r"sg13g2_buf_(\d+) (\S+) \(\.A\(([^)]*)\),\s*\.X\(cfg_ack\)\);", \
    r"sg13g2_inv_\1 \2 (.A(\3), .Y(cfg_ack));", text); \
  sys.exit("no buffer drives cfg_ack") if count != 1 else open(sys.argv[2], "w").write(text)' \
  $(1) $(2)
endef

# Sign-off of every delivered design's final layout: both revisions, the compact derivative and the fast grade, each
# followed by the project's own checks of what the sign-off command leaves out: a shift through every scan chain and a
# four-state reset of the final netlist, and the outline. The late-change revision keeps the base's outline, which its
# frozen check compares. The sign-off configurations read their files from build/, so this target runs with the
# default build folders.
SIGNOFF_OUT ?= build/signoff/oropesa_isp
SIGNOFF_ECO_OUT ?= build/signoff/oropesa_isp_eco
SIGNOFF_ARGS ?=

.PHONY: signoff-base signoff-eco
signoff:
	@status=0; $(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory signoff-compact || status=1; \
	$(MAKE) --no-print-directory signoff-fast || status=1; exit $$status

signoff-base: $(B)/final.gds
	@status=0; \
	signoff run signoff/oropesa_isp.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	bash scripts/scan_shift.sh $(B)/final.v $(B)/scan_shift || status=1; \
	bash scripts/four_state.sh $(B)/final.v $(B)/four_state || status=1; \
	python3 scripts/check_outline.py $(B)/floorplan.def $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) || status=1; \
	exit $$status

signoff-eco: $(E)/final.gds $(E)/synth/synth.v eco-src
	@status=0; \
	signoff run signoff/oropesa_isp_eco.toml -D eco_src=$(ECO_SRC) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_ECO_OUT) \
	  || status=1; \
	bash scripts/scan_shift.sh $(E)/final.v $(E)/scan_shift || status=1; \
	bash scripts/four_state.sh $(E)/final.v $(E)/four_state || status=1; \
	python3 scripts/check_outline.py $(B)/floorplan.def $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) || status=1; \
	exit $$status

# Density evidence of every design's filled GDS: the sign-off's DRC check with the kit's density deck added
# (configurations *_density), and the deck's global figure of each layer. TopMetal2 is the chip's, so its rule
# TM2.c stands listed under those configurations alone; the block's own sign-off leaves the density deck out.
DENSITY_OUT ?= build/signoff/density
.PHONY: density
density: $(B)/final.gds $(E)/final.gds $(C)/final.gds $(FM)/final.gds $(F)/design.json eco-src
	@status=0; \
	signoff run signoff/oropesa_isp_density.toml --only drc -j $(THREADS) --out $(DENSITY_OUT)/base || status=1; \
	signoff run signoff/oropesa_isp_eco_density.toml -D eco_src=$(ECO_SRC) --only drc -j $(THREADS) \
	  --out $(DENSITY_OUT)/eco || status=1; \
	signoff run signoff/oropesa_isp_compact_density.toml -D eco_src=$(ECO_SRC) --only drc -j $(THREADS) \
	  --out $(DENSITY_OUT)/compact || status=1; \
	signoff run signoff/oropesa_isp_fast_density.toml -D eco_src=$(ECO_SRC) --only drc -j $(THREADS) \
	  --out $(DENSITY_OUT)/fast || status=1; \
	for r in base eco compact fast; do \
	  n=$$(grep -c "Density % =" $(DENSITY_OUT)/$$r/drc/density.log) || n=0; \
	  if [ "$$n" -lt 10 ]; then echo "density: $$r: the deck's log gives $$n layer figures of 10"; status=1; fi; \
	  sed -n "s/^.*: \([A-Za-z0-9]* *Density % = .*\)$$/$$r  \1/p" $(DENSITY_OUT)/$$r/drc/density.log; \
	done; exit $$status

# Timing of every design with the GDS fill extracted as grounded metal, beside the same extraction without it; the
# fast grade at its own period
FILL_TIMING_ENV = LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" SLOW_LIBS="$(SYNTH_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
  FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
.PHONY: fill-timing
fill-timing: $(B)/final.gds $(E)/final.gds $(C)/final.gds $(FM)/final.gds
	@status=0; \
	$(FILL_TIMING_ENV) bash scripts/fill_timing.sh $(B)/final.def $(B)/final.gds $(B)/fill_timing \
	  $(wildcard $(SIGNOFF_OUT)/parasitics) || status=1; \
	$(FILL_TIMING_ENV) bash scripts/fill_timing.sh $(E)/final.def $(E)/final.gds $(E)/fill_timing \
	  $(wildcard $(SIGNOFF_ECO_OUT)/parasitics) || status=1; \
	$(FILL_TIMING_ENV) bash scripts/fill_timing.sh $(C)/final.def $(C)/final.gds $(C)/fill_timing \
	  $(wildcard $(SIGNOFF_COMPACT_OUT)/parasitics) || status=1; \
	$(FILL_TIMING_ENV) CLK_PERIOD=$(FAST_PERIOD) bash scripts/fill_timing.sh $(FM)/final.def $(FM)/final.gds \
	  $(FM)/fill_timing \
	  $(wildcard $(SIGNOFF_FAST_OUT)/parasitics) || status=1; \
	exit $$status

# Clock arrivals at each design's registers and macro clock pins at both corners (flow/clock_arrivals.tcl). A design
# is measured on the sign-off's parasitics of its last whole run where that run read this same DEF (the DEF's hash in
# its report.json), else on the extraction without fill that make fill-timing leaves. The fast grade, at its own
# period, also writes its clk registers and tree cells at each corner and their picture at the slow corner.
# The fast grade's trees are held to the plan's bound, its SRAM clock pins to their lead and, on its sign-off's
# parasitics, its clock-tree power to release 1.2's, unless signoff/pending lists the miss
CLOCK_SPREAD_BOUND := 0.15
# Release 1.2's clock-tree power with the workload, which release 1.3 must not pass
CLOCK_POWER_CEILING := 18.03
CLOCK_PENDING ?= signoff/pending
CLOCK_ARRIVAL_DESIGNS = $(B):$(SIGNOFF_OUT) $(E):$(SIGNOFF_ECO_OUT) $(C):$(SIGNOFF_COMPACT_OUT) $(FM):$(SIGNOFF_FAST_OUT)
SAME_DEF_AS_SIGNOFF = python3 -c 'import hashlib, json, sys; inputs = json.load(open(sys.argv[1]))["inputs"]; \
  sys.exit(0 if inputs.get(sys.argv[2]) == hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest() else 1)'
.PHONY: clock-arrivals
clock-arrivals:
	@status=0; for pair in $(CLOCK_ARRIVAL_DESIGNS); do \
	  folder=$${pair%%:*}; signoff=$${pair#*:}; \
	  if $(SAME_DEF_AS_SIGNOFF) $$signoff/report.json $$folder/final.def 2>/dev/null; then \
	    slow=$$signoff/parasitics/slow_1p08V_125C.spef; fast=$$signoff/parasitics/fast_1p32V_m40C.spef; \
	    source="the sign-off's parasitics of its last whole run, $$signoff"; \
	  elif [ -f $$folder/fill_timing/slow_nofill.spef ] && [ -f $$folder/fill_timing/fast_nofill.spef ]; then \
	    slow=$$folder/fill_timing/slow_nofill.spef; fast=$$folder/fill_timing/fast_nofill.spef; \
	    source="the extraction without fill, $$folder/fill_timing"; \
	  else \
	    echo "$$folder: the sign-off's last run read another DEF and there is no fill timing, run make fill-timing"; \
	    status=1; continue; \
	  fi; \
	  period=; [ $$folder = $(FM) ] && period=$(FAST_PERIOD); \
	  for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs="$(SYNTH_LIBS)"; spef=$$slow; else libs="$(FAST_LIBS)"; spef=$$fast; fi; \
	    tsv=; tree=; \
	    if [ $$folder = $(FM) ]; then \
	      tsv=$$folder/clock_arrivals_$$corner.tsv; tree=$$folder/clock_tree_$$corner.tsv; rm -f $$tsv $$tree; \
	    fi; \
	    env $${period:+CLK_PERIOD=$$period} LIBS="$$libs" LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	      DEF=$$folder/final.def SPEF=$$spef SDC=$(FUNC_SDC) ARRIVALS_TSV=$$tsv CLOCK_TREE_TSV=$$tree \
	      openroad -no_splash -no_init -threads $(THREADS) -exit flow/clock_arrivals.tcl \
	      > $$folder/clock_arrivals_$$corner.log 2>&1 || { tail $$folder/clock_arrivals_$$corner.log; status=1; continue; }; \
	    echo "$$folder, $$corner corner, on $$source"; sed -n '/^clock /,$$p' $$folder/clock_arrivals_$$corner.log; \
	    if [ $$folder = $(FM) ]; then \
	      power=; [ $$corner = slow ] && [ "$$signoff" = "$${slow%/parasitics/*}" ] && \
	        power="--report $$signoff/report.json --clock-power $(CLOCK_POWER_CEILING)"; \
	      python3 scripts/clock_bounds.py $$folder/clock_arrivals_$$corner.log --corner $$corner $$power \
	        --spread $(CLOCK_SPREAD_BOUND) --key clock-arrivals.oropesa_isp_fast --pending $(CLOCK_PENDING) || status=1; \
	    fi; \
	  done; \
	  if [ $$folder = $(FM) ] && [ -s $$folder/clock_arrivals_slow.tsv ]; then \
	    $(PYTHON_EXE) scripts/clock_picture.py $$folder/final.def $$folder/clock_arrivals_slow.tsv \
	      $$folder/clock_arrivals.png --tree $$folder/clock_tree_slow.tsv --title "FAST GRADE CLK ARRIVAL, SLOW CORNER" \
	      || status=1; \
	  fi; \
	done; exit $$status

# Hold margins at the ports and SRAM inputs, and the slack and room of the late change's site, on the sign-off's
# own parasitics of the last whole run
margins: $(B)/final.def
	LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" DEF=$(B)/final.def SLOW_LIBS="$(SYNTH_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  SDC=$(FUNC_SDC) SIGNOFF_SPEF=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef \
	  openroad -no_init -exit -threads $(THREADS) flow/hold_compare.tcl > $(B)/hold_margins.log 2>&1 \
	  || { tail $(B)/hold_margins.log; exit 1; }
	LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" DEF=$(B)/final.def LIBS="$(SYNTH_LIBS)" SDC=$(FUNC_SDC) \
	  SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  openroad -no_init -exit -threads $(THREADS) flow/eco_site_report.tcl > $(B)/eco_site.log 2>&1 \
	  || { tail $(B)/eco_site.log; exit 1; }
	grep -v "^\[\|^read\|^OpenROAD\|^Features\|^This program\|^Components" $(B)/hold_margins.log $(B)/eco_site.log

# The same hold margins of the compact derivative, on the parasitics of its last whole run
compact-margins: $(C)/final.def
	LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" DEF=$(C)/final.def SLOW_LIBS="$(SYNTH_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  SDC=$(FUNC_SDC) SIGNOFF_SPEF=$(SIGNOFF_COMPACT_OUT)/parasitics/fast_1p32V_m40C.spef \
	  openroad -no_init -exit -threads $(THREADS) flow/hold_compare.tcl > $(C)/hold_margins.log 2>&1 \
	  || { tail $(C)/hold_margins.log; exit 1; }
	grep -v "^\[\|^read\|^OpenROAD\|^Features\|^This program\|^Components" $(C)/hold_margins.log

# Supply feed points of the IR-drop check, from each outline's straps; run after a change of the power grid
feed-points: $(B)/floorplan.def $(C)/floorplan.def
	python3 flow/feed_points.py $(B)/floorplan.def --config signoff/oropesa_isp.power.toml
	python3 flow/feed_points.py $(C)/floorplan.def --config signoff/oropesa_isp_compact.power.toml

# Constraints and placement against the sign-off limits, before routing
early: $(B)/placed.def
	signoff run signoff/oropesa_isp.toml --early $(B)/placed.def

clean:
	rm -rf $(B)

# Setup and hold by clock, macro input hold and clock arrival behind the tree
STAGE_TIMING = $(call run_layout,flow/stage_timing.tcl,STAGE=$(1) SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
  SLOW_LIBS="$(SYNTH_LIBS)" FAST_LIBS="$(FAST_LIBS)" PARASITICS=$(2),$(3))

# Setup and hold by clock after placement
timing: $(B)/placed.def
	$(call run_layout,flow/report_timing.tcl,STAGE=$(B)/placed.odb SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIBS="$(SYNTH_LIBS)" FAST_LIBS="$(FAST_LIBS)",$(B)/placed_timing.log)
	grep -E "^(clk|ft_clk|cfg_clk) " $(B)/placed_timing.log

# The project's test command
.PHONY: check
check:
	bash scripts/check.sh

# Late-change revision
include eco/eco.mk

# The ECO starts from the base's final database, which stays frozen: the patched copy of the sources is synthesized
# for the equivalence check and the sign-off, and only the threshold cone is synthesized apart and added to the
# routed design.
ECO_RESULTS := $(B)/orfs/results/ihp-sg13g2/oropesa_isp/eco
ORFS_ECO := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
        WORK_HOME=$(abspath $(B))/orfs FLOW_VARIANT=eco OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(LAYOUT_THREADS) \
        SYNTH_NETLIST_FILES=$(abspath $(E))/synth/synth.v $(ORFS_ARGS)
ECO_RTL_SOURCES = $(addprefix $(ECO_SRC)/,$(RTL_SOURCES))
ECO_RTL_SNAPSHOT := $(addprefix $(E)/synth/rtl/,$(notdir $(RTL_SOURCES)))
ECO_CONE := flow/eco/threshold_cone.sv
ECO_REVISION_CONE := flow/eco/revision_cone.sv
ECO_SCRIPTS := flow/eco/eco_cone.tcl flow/write_views.tcl

.PHONY: eco-synth eco-route eco-final eco-gds eco-picture eco-equivalence eco-equivalence-bad
eco-synth: $(E)/synth/synth.v
eco-route: $(E)/routed.def
eco-final: $(E)/final.def
eco-gds: $(E)/final.gds

$(E)/stamps/cone.hash: .FORCE
	$(call content_stamp,$(ECO_CONE) $(ECO_REVISION_CONE) flow/eco/cone_edits.py tools/tools.mk $(SYNTH_LIBS))

$(E)/stamps/route.hash: $(B)/final.def $(E)/cone.txt .FORCE
	$(call content_stamp,$(B)/final.def $(E)/cone.txt $(FUNC_SDC) flow/config.mk $(ECO_SCRIPTS))

# The whole patched RTL, for the equivalence check and the sign-off's netlist checks
$(eval $(call synthesis_flow,$(E),$(ECO_RTL_SOURCES),eco-src))

# The threshold cone and the ID register's revision cone, each synthesized alone, as cells and pin nets
$(E)/cone.txt: $(E)/stamps/cone.hash
	$(call run_cone_synthesis,threshold_cone,$(ECO_CONE),$(E)/cone.v,$(E)/cone.log)
	python3 flow/eco/cone_edits.py --prefix eco_threshold_ $(E)/cone.v $(E)/threshold_cone.txt
	$(call run_cone_synthesis,revision_cone,$(ECO_REVISION_CONE),$(E)/revision_cone.v,$(E)/revision_cone.log)
	python3 flow/eco/cone_edits.py --prefix eco_revision_ $(E)/revision_cone.v $(E)/revision_cone.txt
	cat $(E)/threshold_cone.txt $(E)/revision_cone.txt > $@

# Cone added, placed and routed on the base's final database
$(E)/routed.def: $(E)/stamps/route.hash
	@mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_*
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(call run_layout,flow/eco/eco_cone.tcl,BASE_DB=$(ORFS_RESULTS)/6_final.odb ECO_DB=$(ECO_RESULTS)/5_route.odb \
	  CONE_LIST=$(E)/cone.txt SDC=$(ORFS_RESULTS)/6_final.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIBS="$(SYNTH_LIBS)" FAST_LIBS="$(FAST_LIBS)" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5,$(E)/eco.log)
	grep -E "^(cone|room):|violations|Placed .* filler" $(E)/eco.log
	$(call run_layout,flow/write_views.tcl,STAGE=$(ECO_RESULTS)/5_route.odb VIEWS=$(E)/routed,$(E)/routed.log)

# Final database of the revision, timed on extracted parasitics
$(E)/final.def: $(E)/routed.def
	rm -f $(ECO_RESULTS)/6_*
	$(ORFS_ECO) do-finish
	cp $(ECO_RESULTS)/6_final.def $(E)/final.def.new
	cp $(ECO_RESULTS)/6_final.v $(E)/final.v
	$(call STAGE_TIMING,$(ECO_RESULTS)/6_final.odb,extracted,$(E)/final_timing.log)
	sed -n '1,/^Clock /p' $(E)/final_timing.log | grep -v "^read\|^\[INFO\|^generated\|^Clock"
	mv $(E)/final.def.new $@

$(E)/final.gds: $(E)/final.def $(B)/stamps/fill.hash
	rm -f $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_1_merged.gds
	$(ORFS_ECO) do-gds
	$(call FILL,$(ECO_RESULTS)/6_final.gds,$@,$(E)/fill.log)

# Picture of the ECO's window, with its cells and new nets highlighted
eco-picture: $(E)/eco.png

$(E)/eco.png: $(E)/final.def
	rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(E)/final.def PICTURE_PNG=$(abspath $@) PICTURE_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	  openroad -gui -no_init -exit flow/eco_picture.tcl > $(E)/eco_picture.log 2>&1 || { tail $(E)/eco_picture.log; exit 1; }
	grep "^window" $(E)/eco_picture.log
	test -s $@

# The ECO's netlist against the patched RTL
eco-equivalence: $(E)/final.def $(E)/synth/synth.v
	$(call run_equivalence,$(E)/final.v,$(E)/equivalence,0,$(ECO_RTL_SNAPSHOT),$(E)/synth)

# The same job must find the difference in the ECO's netlist with an inverted acknowledge, and in the base's final
# netlist, which reads the base's ID and keeps the base's threshold.
eco-equivalence-bad: $(E)/final.def $(E)/synth/synth.v $(B)/final.def
	$(call invert_ack,$(E)/final.v,$(E)/inverted_ack.v)
	$(call run_equivalence,$(E)/inverted_ack.v,$(E)/equivalence_bad,1,$(ECO_RTL_SNAPSHOT),$(E)/synth)
	$(call run_equivalence,$(B)/final.v,$(E)/equivalence_base,1,$(ECO_RTL_SNAPSHOT),$(E)/synth)

# Hand-off views of both revisions
include flow/views.mk
$(eval $(call revision_views,eco,$(ECO_RESULTS)/6_final.odb,$(E)/final.v,$(E)/final.def,$(E)/final.gds))

# Compact derivative
# The late change's function in a smaller outline: the patched sources are synthesized afresh with the base's
# settings and laid out by the same flow, with the outline, macro columns and pin order of flow/compact.mk.
COMPACT_RESULTS := $(C)/orfs/results/ihp-sg13g2/oropesa_isp/compact
COMPACT_SETTINGS := flow/config.mk flow/compact.mk flow/compact_pin_order.txt
# Metal2 fill at the dense grids, which the derivative's global Metal2 density needs (see flow/fill.py)
COMPACT_FILL := --dense Metal2
ORFS_COMPACT := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/compact.mk) \
        WORK_HOME=$(abspath $(C))/orfs FLOW_VARIANT=compact OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(LAYOUT_THREADS) \
        SYNTH_NETLIST_FILES=$(abspath $(C))/synth/synth.v $(ORFS_ARGS)
COMPACT_SNAPSHOT := $(addprefix $(C)/synth/rtl/,$(notdir $(RTL_SOURCES)))
SIGNOFF_COMPACT_OUT ?= build/signoff/oropesa_isp_compact

$(eval $(call synthesis_flow,$(C),$(ECO_RTL_SOURCES),eco-src))
$(eval $(call layout_flow,$(C),$(COMPACT_RESULTS),$(ORFS_COMPACT),$(COMPACT_SETTINGS),$(COMPACT_FILL)))

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-grt compact-route compact-final compact-gds \
        compact-picture compact-layout-picture compact-check-floorplan compact-early signoff-compact pin-order \
        compact-place-equivalence compact-equivalence compact-equivalence-bad compact-margins ir-budget
compact-synth: $(C)/synth/synth.v
compact-floorplan: $(C)/floorplan.def
compact-place: $(C)/placed.def
compact-cts: $(C)/cts.def
compact-grt: $(C)/grt.def
compact-route: $(C)/routed.def
compact-final: $(C)/final.def
compact-gds: $(C)/final.gds
compact-picture: $(C)/placed.png
compact-layout-picture: $(C)/final.png

# Release 1.0's pin order, which the derivative keeps on each edge
pin-order: $(B)/final.def
	python3 flow/pin_order.py $(B)/final.def flow/compact_pin_order.txt

# Floorplan and scan targets at the derivative's outline, and the density of its bands
compact-check-floorplan: $(C)/placed.def
	python3 scripts/check_floorplan.py $(C)/placed.def flow/config.mk flow/compact.mk --utilization 0.65
	python3 scripts/band_density.py $(C)/placed.def $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)

compact-early: $(C)/placed.def
	signoff run signoff/oropesa_isp_compact.toml -D eco_src=$(ECO_SRC) --early $(C)/placed.def \
	  --out build/signoff/compact_early

# The derivative's final netlist against the patched RTL; the same job must find the difference in the netlist with
# an inverted acknowledge and against the base's RTL, whose threshold and ID differ
compact-place-equivalence: $(C)/placed.def $(C)/synth/synth.v
	$(call run_equivalence,$(C)/placed.v,$(C)/place_equivalence,0,$(COMPACT_SNAPSHOT),$(C)/synth)

compact-equivalence: $(C)/final.def $(C)/synth/synth.v
	$(call run_equivalence,$(C)/final.v,$(C)/equivalence,0,$(COMPACT_SNAPSHOT),$(C)/synth)

compact-equivalence-bad: $(C)/final.def $(C)/synth/synth.v $(B)/synth/synth.v
	$(call invert_ack,$(C)/final.v,$(C)/inverted_ack.v)
	$(call run_equivalence,$(C)/inverted_ack.v,$(C)/equivalence_bad,1,$(COMPACT_SNAPSHOT),$(C)/synth)
	$(call run_equivalence,$(C)/final.v,$(C)/equivalence_base_rtl,1,$(RTL_SNAPSHOT),$(B)/synth)

signoff-compact: $(C)/final.gds $(C)/synth/synth.v eco-src
	@status=0; \
	signoff run signoff/oropesa_isp_compact.toml -D eco_src=$(ECO_SRC) -j $(THREADS) $(SIGNOFF_ARGS) \
	  --out $(SIGNOFF_COMPACT_OUT) || status=1; \
	bash scripts/scan_shift.sh $(C)/final.v $(C)/scan_shift || status=1; \
	bash scripts/four_state.sh $(C)/final.v $(C)/four_state || status=1; \
	python3 scripts/check_outline.py $(C)/floorplan.def $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --utilization 65 \
	  --die-area 5224871 || status=1; \
	exit $$status

# Static IR drop of the derivative's and the fast grade's last whole runs against the plan's own budget of 1.5% a
# rail, which is half of the specification's limit that the sign-off checks
ir-budget:
	python3 scripts/ir_budget.py $(SIGNOFF_COMPACT_OUT)/ir --budget 1.5
	python3 scripts/ir_budget.py $(SIGNOFF_FAST_OUT)/ir --budget 1.5

# Hand-off views of the derivative, whose timing models are compared with the late change's
$(eval $(call revision_views,compact,$(COMPACT_RESULTS)/6_final.odb,$(C)/final.v,$(C)/final.def,$(C)/final.gds))

# Fast grade
# The late change's function at 115 MHz in release 1.0's outline: the patched sources are synthesized afresh at the
# grade's period and laid out by the block's flow with the settings of flow/fast.mk. The constraints read the period
# as CLK_PERIOD, and the grade's stages take the technology LEF's via resistance.
FAST_RESULTS := $(F)/orfs/results/ihp-sg13g2/oropesa_isp/fast
FAST_SETTINGS := flow/config.mk flow/fast.mk flow/layer_rc.tcl flow/fast_pin_places.txt flow/clock_regions.tcl \
                 flow/clock_region_roots.tcl flow/clock_trunk.tcl flow/clock_pads.tcl flow/spare_cells.tcl
FAST_PERIOD := $(shell sed -n 's/^export CLK_PERIOD = //p' flow/fast.mk)
FAST_FILL :=
ORFS_FAST := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/fast.mk) \
        WORK_HOME=$(abspath $(F))/orfs FLOW_VARIANT=fast OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(LAYOUT_THREADS) \
        SYNTH_NETLIST_FILES=$(abspath $(F))/synth/synth.v $(ORFS_ARGS)
FAST_SNAPSHOT := $(addprefix $(F)/synth/rtl/,$(notdir $(RTL_SOURCES)))
FAST_ENV := CLK_PERIOD=$(FAST_PERIOD) LAYER_PARASITICS_FILE=$(abspath flow/layer_rc.tcl) TECH_LEF=$(TECH_LEF)
SIGNOFF_FAST_OUT ?= build/signoff/oropesa_isp_fast

$(F)/%: export CLK_PERIOD := $(FAST_PERIOD)
$(F)/%: export LAYER_PARASITICS_FILE := $(abspath flow/layer_rc.tcl)
$(F)/%: export TECH_LEF := $(TECH_LEF)

$(eval $(call synthesis_flow,$(F),$(ECO_RTL_SOURCES),eco-src,flow/fast.mk))
$(eval $(call layout_flow,$(F),$(FAST_RESULTS),$(ORFS_FAST),$(FAST_SETTINGS),$(FAST_FILL)))

# Capacitance and slew repair of the base on the routed layout: it is extracted as the sign-off extracts it (at
# the slow corner's 1.12 times nominal capacitance), and each driver of a net over its limit takes the next stronger
# cell of its function (flow/electrical_repair.tcl); the final stage then starts from the repaired database
$(B)/stamps/repair.hash: $(B)/routed.def .FORCE
	$(call content_stamp,$(B)/routed.def flow/electrical_repair.tcl flow/fill_parasitics.tcl flow/config.mk)

$(B)/repaired.def: $(B)/stamps/repair.hash
	rm -rf $(B)/repair
	mkdir -p $(B)/repair
	LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" DEF=$(B)/routed.def SPEF=$(B)/repair/nominal.spef \
	  RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
	  openroad -no_splash -no_init -threads $(THREADS) -exit flow/fill_parasitics.tcl > $(B)/repair/extract.log 2>&1 \
	  || { tail $(B)/repair/extract.log; exit 1; }
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(B)/repair/nominal.spef > $(B)/repair/slow.spef
	grep -q '^\*C_UNIT 1.12 PF$$' $(B)/repair/slow.spef || { echo "$(B)/repair: no C_UNIT line"; exit 1; }
	$(call run_layout,flow/electrical_repair.tcl,STAGE=$(B)/routed.odb SPEF=$(B)/repair/slow.spef \
	  OUTPUT=$(B)/repair/repaired SDC=$(FUNC_SDC) SLOW_LIBS="$(SYNTH_LIBS)" DONT_USE="$(SYNTH_DONT_USE)" \
	  FILL_CELLS="$(FILL_CELL_LIST)" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5,$(B)/repair/repair.log)
	grep "FLW-099[79]\|FLW-100[13]" $(B)/repair/repair.log
	cp $(B)/repair/repaired.odb $(ORFS_RESULTS)/5_route.odb
	cp $(B)/repair/repaired.def $@

$(B)/final.def: $(B)/repaired.def

# Clock balance on the routed layout: each round extracts it as the sign-off does and pads the large branches of the
# main clock's trees that come out early (flow/clock_route_balance.tcl), and the last extraction is measured again;
# the final stage then starts from the balanced database
FAST_BALANCE_ROUNDS := 1
FAST_PAD_CELLS := $(shell sed -n 's/^export CLOCK_PAD_CELLS = //p' flow/fast.mk)
FAST_BRANCH_TOLERANCE := $(shell sed -n 's/^export CLOCK_BRANCH_TOLERANCE = //p' flow/fast.mk)
FAST_BRANCH_REGISTERS := $(shell sed -n 's/^export CLOCK_BRANCH_REGISTERS = //p' flow/fast.mk)
FAST_PAD_DISPLACEMENT := $(shell sed -n 's/^export CLOCK_PAD_DISPLACEMENT = //p' flow/fast.mk)
FILL_CELL_LIST := $(shell sed -n 's/^export FILL_CELLS = //p' flow/config.mk)
$(F)/stamps/balance.hash: $(F)/routed.def .FORCE
	$(call content_stamp,$(F)/routed.def flow/clock_route_balance.tcl flow/clock_pads.tcl flow/fill_parasitics.tcl \
	  flow/clock_arrivals.tcl flow/clock_regions.tcl flow/timing_session.tcl \
	  $(FAST_SETTINGS))

$(F)/balanced.def: $(F)/stamps/balance.hash
	rm -rf $(F)/balance
	mkdir -p $(F)/balance
	cp $(F)/routed.odb $(F)/balance/round_0.odb
	cp $(F)/routed.def $(F)/balance/round_0.def
	for round in $$(seq 0 $(FAST_BALANCE_ROUNDS)); do \
	  stage=$(F)/balance/round_$$round; next=$(F)/balance/round_$$((round + 1)); \
	  LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" DEF=$$stage.def SPEF=$$stage.nominal.spef \
	    RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
	    openroad -no_splash -no_init -threads $(THREADS) -exit flow/fill_parasitics.tcl > $$stage.extract.log 2>&1 \
	    || { tail $$stage.extract.log; exit 1; }; \
	  sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $$stage.nominal.spef > $$stage.slow.spef; \
	  grep -q '^\*C_UNIT 1.12 PF$$' $$stage.slow.spef || { echo "$$stage: no C_UNIT line"; exit 1; }; \
	  CLK_PERIOD=$(FAST_PERIOD) LIBS="$(SYNTH_LIBS)" LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" DEF=$$stage.def \
	    SPEF=$$stage.slow.spef SDC=$(FUNC_SDC) ARRIVALS_TSV=$$stage.arrivals.tsv \
	    openroad -no_splash -no_init -threads $(THREADS) -exit flow/clock_arrivals.tcl > $$stage.arrivals.log 2>&1 \
	    || { tail $$stage.arrivals.log; exit 1; }; \
	  echo "round $$round, on extraction:"; sed -n '/^clock /,/^$$/p;/^clk registers by clock region/,/^$$/p' \
	    $$stage.arrivals.log; \
	  [ $$round -eq $(FAST_BALANCE_ROUNDS) ] && break; \
	  $(call run_layout,flow/clock_route_balance.tcl,$(FAST_ENV) STAGE=$$stage.odb ARRIVALS=$$stage.arrivals.tsv \
	    OUTPUT=$$next SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIBS="$(SYNTH_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	    FILL_CELLS="$(FILL_CELL_LIST)" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	    CLOCK_PAD_CELLS="$(FAST_PAD_CELLS)" CLOCK_BRANCH_TOLERANCE=$(FAST_BRANCH_TOLERANCE) \
	    CLOCK_PAD_DISPLACEMENT=$(FAST_PAD_DISPLACEMENT) CLOCK_BRANCH_REGISTERS=$(FAST_BRANCH_REGISTERS),$$stage.balance.log); \
	  grep "FLW-09[89]" $$stage.balance.log; \
	done
	cp $(F)/balance/round_$(FAST_BALANCE_ROUNDS).odb $(FAST_RESULTS)/5_route.odb
	cp $(F)/balance/round_$(FAST_BALANCE_ROUNDS).def $@

$(F)/final.def: $(F)/balanced.def

# The fast grade's released layout: release 1.3's routed database with the slot-release mend wired from its spare
# cells, in metal alone. Release 1.3 is built by its own sources and flow, taken from the project's history at
# commit 81670b8 (final DEF sha256 a08b5dcc); scripts/band_release_change.py reads the mend's connections off its final
# netlist, flow/spare_change.tcl makes them and routes the touched nets again, and the flow's final report, GDS merge
# and fill follow on a variant of their own. The grade's synthesized netlist (its equivalence reference) stays
# $(F)/synth/synth.v, from the mended sources.
FAST_RELEASE := 81670b8
FR_BUILD := $(FR)/src/build/oropesa_isp_fast
FR_RESULTS := $(FR_BUILD)/orfs/results/ihp-sg13g2/oropesa_isp/fast
FM_RESULTS := $(FM)/orfs/results/ihp-sg13g2/oropesa_isp/fast_mend
FM_REPORTS := $(FM)/orfs/reports/ihp-sg13g2/oropesa_isp/fast_mend
ORFS_MEND = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/fast.mk) \
        WORK_HOME=$(abspath $(FM))/orfs FLOW_VARIANT=fast_mend OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) \
        SYNTH_NETLIST_FILES=$(abspath $(FR_BUILD))/synth/synth.v $(ORFS_ARGS)

$(FM)/%: export CLK_PERIOD := $(FAST_PERIOD)
$(FM)/%: export LAYER_PARASITICS_FILE := $(abspath flow/layer_rc.tcl)
$(FM)/%: export TECH_LEF := $(TECH_LEF)

.PHONY: fast-release fast-mend-change
# Release 1.3's tree, written again only when the commit named changes
$(FR)/src/Makefile:
	rm -rf $(FR)/src.new
	mkdir -p $(FR)/src.new
	git archive $(FAST_RELEASE) | tar -x -C $(FR)/src.new
	rm -rf $(FR)/src
	mv $(FR)/src.new $(FR)/src

$(FR)/stamps/commit: .FORCE
	@mkdir -p $(@D)
	@echo $(FAST_RELEASE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; rm -rf $(FR)/src; fi

fast-release: $(FR)/stamps/commit
	$(MAKE) --no-print-directory $(FR)/src/Makefile
	$(MAKE) --no-print-directory -C $(FR)/src fast-final THREADS=$(THREADS)

$(FR_BUILD)/final.def: fast-release

# The mend's connections, read off release 1.3's final netlist
$(FM)/mend.change: $(FR_BUILD)/final.def scripts/band_release_change.py
	@mkdir -p $(@D)
	python3 scripts/band_release_change.py $(FR_BUILD)/final.v $@.new
	mv $@.new $@

fast-mend-change: $(FM)/mend.change

$(FM)/stamps/mend.hash: $(FM)/mend.change .FORCE
	$(call content_stamp,$(FR_RESULTS)/6_final.odb $(FR_RESULTS)/6_final.sdc $(FM)/mend.change \
	  flow/spare_change.tcl flow/spare_common.tcl tools/tools.mk)

# Spares wired and the touched nets routed, then the flow's final report on the variant
$(FM)/final.def: $(FM)/stamps/mend.hash
	@mkdir -p $(FM_RESULTS) $(FM_REPORTS)
	rm -f $(FM_RESULTS)/6_* $(FM_REPORTS)/6_*
	cp $(FR_RESULTS)/6_final.sdc $(FM_RESULTS)/6_1_fill.sdc
	cp $(FR_BUILD)/floorplan.def $(FM)/floorplan.def
	$(call run_layout,flow/spare_change.tcl,SOURCE_DB=$(FR_RESULTS)/6_final.odb OUTPUT_DB=$(FM_RESULTS)/6_1_fill.odb \
	  CHANGE=$(FM)/mend.change DRC_REPORT=$(FM_REPORTS)/6_change_drc.rpt MIN_ROUTING_LAYER=Metal2 \
	  MAX_ROUTING_LAYER=Metal5,$(FM)/change.log)
	grep -E "^(change|cell|net|checks):|Number of violations" $(FM)/change.log
	$(ORFS_MEND) do-6_report
	cp $(FM_RESULTS)/6_1_fill.sdc $(FM_RESULTS)/6_final.sdc
	cp $(FM_RESULTS)/6_final.v $(FM)/final.v
	$(call STAGE_TIMING,$(FM_RESULTS)/6_final.odb,extracted,$(FM)/final_timing.log)
	sed -n '1,/^Clock /p' $(FM)/final_timing.log | grep -v "^read\|^\[INFO\|^generated\|^Clock"
	cp $(FM_RESULTS)/6_final.def $@

# The sign-off's gate-level check on release 1.3's own final netlist, with the mended sources' synthesized netlist
# beside it, must fail on the final netlist's noref run alone: the bench sees the fault that the change mends
FAST_RELEASE_GATESIM_OUT ?= build/signoff/fast_release_gatesim
.PHONY: fast-release-gatesim-bad
fast-release-gatesim-bad: $(FR_BUILD)/final.def $(F)/synth/synth.v $(F)/design.json eco-src
	status=0; signoff run signoff/oropesa_isp_fast_trial.toml -D eco_src=$(ECO_SRC) -D trial=$(FR_BUILD) \
	  -D release=$(FR_BUILD) --only gatesim -j $(THREADS) --out $(FAST_RELEASE_GATESIM_OUT) || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "gate-level check exit $$status, where 1 passes"; exit 1; fi
	python3 -c 'import json, sys; items = json.load(open(sys.argv[1]))["checks"]["gatesim"]["items"]; \
	  failed = [item["name"] for item in items if item["status"] != "pass"]; print("failed:", failed); \
	  sys.exit(0 if len(failed) == 1 and failed[0].startswith("final/test=noref,") else 1)' \
	  $(FAST_RELEASE_GATESIM_OUT)/report.json

$(FM)/stamps/fill.hash: .FORCE
	$(call content_stamp,flow/fill.py,$(FAST_FILL))

$(FM)/final.gds: $(FM)/final.def $(FM)/stamps/fill.hash
	rm -f $(FM_RESULTS)/6_final.gds $(FM_RESULTS)/6_1_merged.gds
	$(ORFS_MEND) do-gds
	$(call FILL,$(FM_RESULTS)/6_final.gds,$@,$(FM)/fill.log,$(FAST_FILL))

$(FM)/final.png: $(FM)/final.def
	rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FM)/final.def PICTURE_PNG=$(abspath $@) \
	  PICTURE_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	  openroad -no_init -exit flow/layout_picture.tcl > $(FM)/layout_picture.log 2>&1 \
	  || { tail $(FM)/layout_picture.log; exit 1; }

# Spare cells: every cell's reach to a group, and the hand-off list for changes in metal alone
SPARE_LEFS := $(addprefix --lef ,$(SC_LEF) $(MACRO_LEFS))
.PHONY: fast-spares fast-spares-bad
fast-spares: $(FM)/final.def
	python3 scripts/spare_reach.py $(FM)/final.def $(SPARE_LEFS)
	python3 scripts/spare_list.py $(FM)/final.def $(FM)/spares.csv $(SPARE_LEFS)

# The spare flops' share of the clock trees' power, an estimate on the parasitics and power run of the grade's last
# whole sign-off run
.PHONY: fast-spare-clock-share
fast-spare-clock-share: $(FM)/final.def
	python3 scripts/spare_list.py $(FM)/final.def $(FM)/spares.csv $(SPARE_LEFS)
	python3 scripts/spare_clock_share.py $(SIGNOFF_FAST_OUT)/power/instances.tsv $(SIGNOFF_FAST_OUT)/power/clocks.log \
	  --spares $(FM)/spares.csv --def $(FM)/final.def --spef $(SIGNOFF_FAST_OUT)/parasitics/typ_1p20V_25C.spef \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --period $(FAST_PERIOD)

# Without group g009, which alone reaches the cells above TB1, the reach check must fail
fast-spares-bad: $(FM)/final.def
	python3 scripts/spare_reach.py $(FM)/final.def $(SPARE_LEFS) --drop g009 > $(FM)/spare_reach_bad.log; \
	  status=$$?; tail -3 $(FM)/spare_reach_bad.log; test $$status -eq 1

# Trial metal-only change on the fast grade's spare cells
# A flow variant of its own copies the release's final database, wires spare cells near two motion-search registers
# by metal alone and routes only the touched nets again. The release's folder is only read.
FT := build/oropesa_isp_fast_trial
TRIAL_BASE ?= $(FM)
TRIAL_FROM ?= $(FM_RESULTS)
TRIAL_RESULTS := $(FT)/orfs/results/ihp-sg13g2/oropesa_isp/fast_trial
TRIAL_REPORTS := $(FT)/orfs/reports/ihp-sg13g2/oropesa_isp/fast_trial
ORFS_TRIAL = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/fast.mk) \
        WORK_HOME=$(abspath $(FT))/orfs FLOW_VARIANT=fast_trial OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) \
        SYNTH_NETLIST_FILES=$(abspath $(FR_BUILD))/synth/synth.v $(ORFS_ARGS)
TRIAL_FROZEN_OUT ?= build/signoff/oropesa_isp_fast_trial

$(FT)/%: export CLK_PERIOD := $(FAST_PERIOD)
$(FT)/%: export LAYER_PARASITICS_FILE := $(abspath flow/layer_rc.tcl)
$(FT)/%: export TECH_LEF := $(TECH_LEF)

.PHONY: fast-spare-trial fast-spare-trial-frozen fast-spare-trial-frozen-bad
fast-spare-trial: $(FT)/final.gds

$(FT)/stamps/trial.hash: $(TRIAL_BASE)/final.def .FORCE
	$(call content_stamp,$(TRIAL_FROM)/6_final.odb $(TRIAL_FROM)/6_final.sdc flow/spare_trial.tcl \
	  flow/spare_common.tcl tools/tools.mk)

# Spare cells wired and the touched nets routed, then the flow's final report and GDS merge on the variant
$(FT)/final.def: $(FT)/stamps/trial.hash
	@mkdir -p $(TRIAL_RESULTS) $(TRIAL_REPORTS)
	rm -f $(TRIAL_RESULTS)/6_* $(TRIAL_REPORTS)/6_*
	cp $(TRIAL_FROM)/6_final.sdc $(TRIAL_RESULTS)/6_1_fill.sdc
	$(call run_layout,flow/spare_trial.tcl,SOURCE_DB=$(TRIAL_FROM)/6_final.odb TRIAL_DB=$(TRIAL_RESULTS)/6_1_fill.odb \
	  DRC_REPORT=$(TRIAL_REPORTS)/6_trial_drc.rpt MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5,$(FT)/trial.log)
	grep -E "^(change|cell|checks):|Number of violations" $(FT)/trial.log
	$(ORFS_TRIAL) do-6_report
	cp $(TRIAL_RESULTS)/6_final.v $(FT)/final.v
	cp $(TRIAL_RESULTS)/6_final.def $@

$(FT)/stamps/fill.hash: .FORCE
	$(call content_stamp,flow/fill.py,$(FAST_FILL))

$(FT)/final.gds: $(FT)/final.def $(FT)/stamps/fill.hash
	rm -f $(TRIAL_RESULTS)/6_final.gds $(TRIAL_RESULTS)/6_1_merged.gds
	$(ORFS_TRIAL) do-gds
	$(call FILL,$(TRIAL_RESULTS)/6_final.gds,$@,$(FT)/fill.log,$(FAST_FILL))

# The trial against the release's final DEF: cells, places, pins, clock tree and top metals unchanged
fast-spare-trial-frozen: $(FT)/final.gds $(F)/design.json eco-src
	signoff run signoff/oropesa_isp_fast_trial.toml -D eco_src=$(ECO_SRC) -D trial=$(FT) -D release=$(TRIAL_BASE) \
	  --only frozen --out $(TRIAL_FROZEN_OUT)

# The same check must fail, on placement and base layers, for a copy of the trial in which one unused spare
# inverter stands a site to the east
fast-spare-trial-frozen-bad: $(FT)/final.gds $(F)/design.json eco-src
	@mkdir -p $(FT)/bad
	awk '!moved && $$1 == "-" && $$2 ~ /^spare_g[0-9]+_inv_2$$/ && $$5 == "PLACED" { $$7 += 480; moved = 1 } { print }' \
	  $(FT)/final.def > $(FT)/bad/final.def
	if cmp -s $(FT)/final.def $(FT)/bad/final.def; then echo "no spare inverter to move"; exit 1; fi
	status=0; signoff run signoff/oropesa_isp_fast_trial.toml -D eco_src=$(ECO_SRC) -D trial=$(FT)/bad \
	  -D release=$(TRIAL_BASE) --only frozen --out $(TRIAL_FROZEN_OUT)_bad || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "frozen check exit $$status, where 1 passes"; exit 1; fi
	python3 -c 'import json, sys; frozen = json.load(open(sys.argv[1]))["checks"]["frozen"]; \
	  items = {item["name"]: item["status"] for item in frozen["items"]}; print(items); \
	  sys.exit(0 if items.get("placement") == "fail" and items.get("base_layers") == "fail" else 1)' \
	  $(TRIAL_FROZEN_OUT)_bad/report.json

# The late change's design description with the main clock at the grade's period, for the sign-off
$(F)/design.json: eco-src flow/fast.mk scripts/grade_design.py
	python3 scripts/grade_design.py $(ECO_SRC)/design.json $@ --clock clk --period $(FAST_PERIOD)

.PHONY: fast-synth fast-floorplan fast-place fast-cts fast-grt fast-route fast-final fast-gds fast-picture \
        fast-layout-picture fast-check-floorplan fast-early fast-timing signoff-fast fast-place-equivalence \
        fast-equivalence fast-equivalence-bad fast-margins fast-design fast-relayout-final fast-relayout-gds
fast-synth: $(F)/synth/synth.v
fast-floorplan: $(F)/floorplan.def
fast-place: $(F)/placed.def
fast-cts: $(F)/cts.def
fast-grt: $(F)/grt.def
fast-route: $(F)/routed.def
fast-final: $(FM)/final.def
fast-gds: $(FM)/final.gds
fast-relayout-final: $(F)/final.def
fast-relayout-gds: $(F)/final.gds
fast-picture: $(F)/placed.png
fast-layout-picture: $(FM)/final.png
fast-design: $(F)/design.json

# Release 1.0's pin places, which the grade keeps
.PHONY: pin-places
pin-places: $(B)/final.def
	python3 flow/pin_places.py $(B)/final.def flow/fast_pin_places.txt

# Floorplan and scan targets in release 1.0's outline
fast-check-floorplan: $(F)/placed.def
	python3 scripts/check_floorplan.py $(F)/placed.def flow/config.mk flow/fast.mk

fast-early: $(F)/placed.def $(F)/design.json
	signoff run signoff/oropesa_isp_fast.toml -D eco_src=$(ECO_SRC) --early $(F)/placed.def --out build/signoff/fast_early

# Setup and hold by clock after placement, at the grade's period
fast-timing: $(F)/placed.def
	$(call run_layout,flow/report_timing.tcl,$(FAST_ENV) STAGE=$(F)/placed.odb SDC=$(FUNC_SDC) \
	  PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIBS="$(SYNTH_LIBS)" FAST_LIBS="$(FAST_LIBS)",$(F)/placed_timing.log)
	grep -E "^(clk|ft_clk|cfg_clk) " $(F)/placed_timing.log

# The grade's netlists against the patched RTL; the same job must find the difference in the netlist with an
# inverted acknowledge and against the base's RTL, whose threshold and ID differ
fast-place-equivalence: $(F)/placed.def $(F)/synth/synth.v
	$(call run_equivalence,$(F)/placed.v,$(F)/place_equivalence,0,$(FAST_SNAPSHOT),$(F)/synth)

# The region trees copy a clock gate whose flops stand in two regions, and the proof found no partner in the RTL
# for the copies. The netlists are proved with each copy folded into its original, after a check of the structure
# that both take the same enables and the same clock through buffers alone; a copy that fails it stops the proof.
define fold_gate_copies
python3 scripts/merge_gate_copies.py $(1) $(2) --lib $(SYNTH_LIBS) --report $(basename $(2)).tsv
endef

$(FM)/folded/final.v: $(FM)/final.def scripts/merge_gate_copies.py
	@mkdir -p $(@D)
	$(call fold_gate_copies,$(FM)/final.v,$@)

fast-equivalence: $(FM)/folded/final.v $(F)/synth/synth.v
	$(call run_equivalence,$(FM)/folded/final.v,$(FM)/equivalence,0,$(FAST_SNAPSHOT),$(F)/synth)

fast-equivalence-bad: $(FM)/folded/final.v $(F)/synth/synth.v $(B)/synth/synth.v
	$(call invert_ack,$(FM)/final.v,$(FM)/inverted_ack.v)
	$(call fold_gate_copies,$(FM)/inverted_ack.v,$(FM)/folded/inverted_ack.v)
	$(call run_equivalence,$(FM)/folded/inverted_ack.v,$(FM)/equivalence_bad,1,$(FAST_SNAPSHOT),$(F)/synth)
	$(call run_equivalence,$(FM)/folded/final.v,$(FM)/equivalence_base_rtl,1,$(RTL_SNAPSHOT),$(B)/synth)

# The fold must refuse a copy whose enable comes from another net than its original's, and one on another clock
.PHONY: fast-fold-bad
fast-fold-bad: $(FM)/final.def
	@mkdir -p $(FM)/folded
	sed '0,/u_cell_south_west  (.GATE([^)]*)/s//u_cell_south_west  (.GATE(scan_en)/' $(FM)/final.v \
	  > $(FM)/folded/moved_enable.v
	awk '!done && /u_cell_south_west  \(/ { inside = 1 } inside && !done && /\.CLK\(/ { \
	  sub(/\.CLK\([^)]*\)/, ".CLK(ft_clk)"); done = 1 } { print }' $(FM)/final.v > $(FM)/folded/moved_clock.v
	for case in moved_enable:"has GATE from scan_en" moved_clock:"is clocked from ft_clk"; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if cmp -s $(FM)/final.v $(FM)/folded/$$name.v; then echo "$$name: no copy of a clock gate changed"; exit 1; fi; \
	  if $(call fold_gate_copies,$(FM)/folded/$$name.v,$(FM)/folded/$${name}_folded.v) 2> $(FM)/folded/$$name.log; \
	  then echo "$$name: the fold passed it"; exit 1; fi; \
	  grep "^FAIL: copy .* $$message" $(FM)/folded/$$name.log || exit 1; done

signoff-fast: $(FM)/final.gds $(F)/synth/synth.v $(F)/design.json eco-src
	@status=0; \
	signoff run signoff/oropesa_isp_fast.toml -D eco_src=$(ECO_SRC) -j $(THREADS) $(SIGNOFF_ARGS) \
	  --out $(SIGNOFF_FAST_OUT) || status=1; \
	bash scripts/scan_shift.sh $(FM)/final.v $(FM)/scan_shift || status=1; \
	bash scripts/four_state.sh $(FM)/final.v $(FM)/four_state || status=1; \
	python3 scripts/check_outline.py $(FM)/floorplan.def $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --die-area 6531100 \
	  || status=1; \
	exit $$status

# Hold margins at the ports and SRAM inputs, on the parasitics of the grade's last whole run
fast-margins: $(FM)/final.def
	$(FAST_ENV) LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" DEF=$(FM)/final.def SLOW_LIBS="$(SYNTH_LIBS)" \
	  FAST_LIBS="$(FAST_LIBS)" SDC=$(FUNC_SDC) SIGNOFF_SPEF=$(SIGNOFF_FAST_OUT)/parasitics/fast_1p32V_m40C.spef \
	  openroad -no_init -exit -threads $(THREADS) flow/hold_compare.tcl > $(FM)/hold_margins.log 2>&1 \
	  || { tail $(FM)/hold_margins.log; exit 1; }
	grep -v "^\[\|^read\|^OpenROAD\|^Features\|^This program\|^Components" $(FM)/hold_margins.log

# Hand-off views of the grade, whose constraints carry its period and whose timing models are compared with the
# late change's
$(VIEWS_DIR)/fast/%: export CLK_PERIOD := $(FAST_PERIOD)
$(eval $(call revision_views,fast,$(FM_RESULTS)/6_final.odb,$(FM)/final.v,$(FM)/final.def,$(FM)/final.gds))

# Timing of a layout at the grade's period without and with its fill extracted: worst slack by mode and corner,
# every setup endpoint below +0.2 ns at the slow corner by unit and class, and the read slack of each SRAM
# $(1): build folder, $(2): output folder
define fast_period_timing
$(FILL_TIMING_ENV) CLK_PERIOD=$(FAST_PERIOD) bash scripts/fill_timing.sh $(1)/final.def $(1)/final.gds $(2) \
  || status=1; \
for fill in nofill fill; do \
  LIBS="$(SYNTH_LIBS)" LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" DEF=$(1)/final.def SDC=$(FUNC_SDC) \
    SPEF=$(2)/slow_$$fill.spef CLK_PERIOD=$(FAST_PERIOD) SLACK_LIMIT=0.2 \
    openroad -no_splash -no_init -threads $(THREADS) -exit flow/endpoint_slack.tcl \
    > $(2)/endpoints_$$fill.log 2>&1 || { tail $(2)/endpoints_$$fill.log; status=1; }; \
  python3 scripts/endpoint_classes.py $(2)/endpoints_$$fill.log > $(2)/classes_$$fill.txt || status=1; \
  echo "$(2), slow corner, $$fill"; cat $(2)/classes_$$fill.txt; \
done
endef

# The released layouts of the late change and the compact derivative at the grade's period
FAST_RELEASED_OUT ?= build/fast_released
.PHONY: fast-released-timing fast-endpoints
fast-released-timing: $(E)/final.gds $(C)/final.gds
	@status=0; \
	$(call fast_period_timing,$(E),$(FAST_RELEASED_OUT)/eco); \
	$(call fast_period_timing,$(C),$(FAST_RELEASED_OUT)/compact); \
	exit $$status

# The same endpoint tables of the grade's own layout
fast-endpoints: $(FM)/final.gds
	@status=0; \
	$(call fast_period_timing,$(FM),$(FM)/endpoints); \
	exit $$status
