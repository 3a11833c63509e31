# Hand-off views of each revision for chip integration, under $(VIEWS_DIR)/REVISION

VIEWS_DIR ?= build/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift

# Base revision, with the GDS that sign-off reads
BASE_DATABASE ?= $(ORFS_RESULTS)/6_final.odb
BASE_NETLIST ?= $(B)/final.v
BASE_DEF ?= $(B)/final.def
BASE_GDS ?= $(B)/final.gds

# Libraries of each corner
# The SRAM views have no -40 C corner, so the fast corner takes their -55 C views.
VIEW_CELLS_slow := slow_1p08V_125C
VIEW_CELLS_typ := typ_1p20V_25C
VIEW_CELLS_fast := fast_1p32V_m40C
VIEW_SRAMS_slow := slow_1p08V_125C
VIEW_SRAMS_typ := typ_1p20V_25C
VIEW_SRAMS_fast := fast_1p32V_m55C
VIEW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(VIEW_CELLS_$(1)).lib \
  $(foreach macro,$(basename $(notdir $(MACRO_LEFS))),$(SRAM_DIR)/lib/$(macro)_$(VIEW_SRAMS_$(1)).lib)

# Parasitics
# The platform has one set of extraction rules, a nominal one, which sign-off uses too. As there, the slow and fast
# corners scale every capacitance by 1.12 and 0.88 through the SPEF's capacitance unit, and keep the resistance.
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
VIEW_CAPACITANCE_slow := 1.12
VIEW_CAPACITANCE_fast := 0.88
# Fill and decap cells, which have no logic and stay out of the netlists
VIEW_FILL_CELLS := $(shell sed -n 's/^export FILL_CELLS = //p' flow/config.mk) sg13g2_decap_8 sg13g2_decap_4

# Liberty read-back
OPENSTA ?= sta

define check_liberty
MODEL=$(1) REPORT=$(2) SLOWER="$(3)" $(OPENSTA) -no_init -exit flow/views_check.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

# Views of one revision
# $(1): revision, $(2): final database, $(3): final netlist, $(4): final DEF, $(5): GDS
define revision_views
.PHONY: views-$(1) views-check-bad-$(1)
views: views-$(1)
views-$(1): $(VIEWS_DIR)/$(1)/oropesa_isp.gds $(VIEWS_DIR)/$(1)/oropesa_isp.def $(VIEWS_DIR)/$(1)/oropesa_isp.lef \
  $(VIEWS_DIR)/$(1)/oropesa_isp.v $(addprefix $(VIEWS_DIR)/$(1)/oropesa_isp_,$(addsuffix .sdc,$(VIEW_MODES))) \
  $(addprefix $(VIEWS_DIR)/$(1)/oropesa_isp_,$(addsuffix .spef,$(VIEW_CORNERS))) \
  $(addprefix $(VIEWS_DIR)/$(1)/work/,$(addsuffix .sdc,$(VIEW_MODES))) \
  $(addprefix $(VIEWS_DIR)/$(1)/work/check_,$(addsuffix .rpt,$(VIEW_CORNERS)))

# The final stage writes the database and netlist together with its DEF
$(2) $(3): $(4)

$(VIEWS_DIR)/$(1)/oropesa_isp.gds: $(5)
	@mkdir -p $$(@D)/work
	cp $$< $$@

$(VIEWS_DIR)/$(1)/oropesa_isp.def: $(4)
	@mkdir -p $$(@D)/work
	cp $$< $$@

# Abstract, with as many pins as the DEF and the supplies on TopMetal1
$(VIEWS_DIR)/$(1)/oropesa_isp.lef: $(2) $(4) flow/views_lef.tcl
	@mkdir -p $$(@D)/work
	$$(call run_layout,flow/views_lef.tcl,DATABASE=$(2) LEF=$$@.new,$$(@D)/work/lef.log)
	pins=$$$$(grep -c '^  PIN ' $$@.new); def_pins=$$$$(grep -m1 '^PINS ' $(4) | cut -d' ' -f2); \
	  echo "$$$$pins pins in the abstract, $$$$def_pins in the DEF"; test "$$$$pins" = "$$$$def_pins"
	for supply in VDD VSS; do \
	  layers=$$$$(sed -n "/^  PIN $$$$supply\$$$$/,/^  END $$$$supply/s/^ *LAYER \([^ ]*\) ;/\1/p" $$@.new | sort -u); \
	  echo "$$$$supply on $$$$layers"; test "$$$$layers" = TopMetal1 || exit 1; done
	mv $$@.new $$@

# Netlists
# The signal netlist keeps the antenna diodes, which the SPEF names, and is otherwise the revision's final netlist.
$(VIEWS_DIR)/$(1)/oropesa_isp.v: $(2) $(3) flow/views_netlist.tcl
	@mkdir -p $$(@D)/work
	$$(call run_layout,flow/views_netlist.tcl,DATABASE=$(2) FILL_CELLS="$(VIEW_FILL_CELLS)" NETLIST=$$@.new \
	  POWERED_NETLIST=$$(@D)/oropesa_isp_pg.v,$$(@D)/work/netlist.log)
	grep -v '^// generated-by\|^ *sg13g2_antennanp ' $$@.new > $$(@D)/work/netlist_without_diodes.v
	grep -v '^// generated-by' $(3) > $$(@D)/work/netlist_given.v
	cmp $$(@D)/work/netlist_without_diodes.v $$(@D)/work/netlist_given.v
	mv $$@.new $$@

# Parasitics of each corner
$(VIEWS_DIR)/$(1)/oropesa_isp_typ.spef: $(2) flow/views_spef.tcl
	@mkdir -p $$(@D)/work
	$$(call run_layout,flow/views_spef.tcl,DATABASE=$(2) TECH_LEF=$(TECH_LEF) RULES=$(RCX_RULES) SPEF=$$@.new,$$(@D)/work/spef.log)
	mv $$@.new $$@

$(VIEWS_DIR)/$(1)/oropesa_isp_slow.spef $(VIEWS_DIR)/$(1)/oropesa_isp_fast.spef: $(VIEWS_DIR)/$(1)/oropesa_isp_%.spef: \
  $(VIEWS_DIR)/$(1)/oropesa_isp_typ.spef
	sed '1,20s/^\*C_UNIT 1 PF/*C_UNIT $$(VIEW_CAPACITANCE_$$*) PF/' $$< > $$@.new
	grep -q '^\*C_UNIT $$(VIEW_CAPACITANCE_$$*) PF' $$@.new
	mv $$@.new $$@

# Constraints without driving cells, which write_timing_model would count into every arc of the clock port
$(VIEWS_DIR)/$(1)/work/%.sdc: constraints/%.sdc
	@mkdir -p $$(@D)
	sed '/^set_driving_cell/d' $$< > $$@.new
	! grep -q set_driving_cell $$@.new
	mv $$@.new $$@

# Constraints of each mode, the reference registers of the port budgets chosen at all three corners
$(VIEWS_DIR)/$(1)/oropesa_isp_%.sdc: $(VIEWS_DIR)/$(1)/work/%.sdc $(2) flow/views_sdc.tcl \
  $(addprefix $(VIEWS_DIR)/$(1)/oropesa_isp_,$(addsuffix .spef,$(VIEW_CORNERS)))
	$$(call run_layout,flow/views_sdc.tcl,DATABASE=$(2) SDC=$$< OUTPUT=$$@.new CORNERS="$(VIEW_CORNERS)" \
	  $(foreach corner,$(VIEW_CORNERS),LIBS_$(corner)="$(call VIEW_LIBS,$(corner))" \
	  SPEF_$(corner)=$(VIEWS_DIR)/$(1)/oropesa_isp_$(corner).spef),$$(@D)/work/sdc_$$*.log)
	mv $$@.new $$@

# Liberty models, each in a session of its own
$(VIEWS_DIR)/$(1)/oropesa_isp_%.lib: $(VIEWS_DIR)/$(1)/oropesa_isp_%.spef $(VIEWS_DIR)/$(1)/work/func.sdc $(2) \
  flow/views_liberty.tcl
	$$(call run_layout,flow/views_liberty.tcl,DATABASE=$(2) LIBS="$$(call VIEW_LIBS,$$*)" SPEF=$$< \
	  SDC=$$(@D)/work/func.sdc LIBRARY=oropesa_isp_$$* LIBERTY=$$@.new,$$(@D)/work/liberty_$$*.log)
	grep "mean clock arrival" $$(@D)/work/liberty_$$*.log
	mv $$@.new $$@

# Each model read back, its clock-to-output below the slower corners'
$(VIEWS_DIR)/$(1)/work/check_slow.rpt: $(VIEWS_DIR)/$(1)/oropesa_isp_slow.lib flow/views_check.tcl
	$$(call check_liberty,$$<,$$@,,$$(@D)/check_slow.log)

$(VIEWS_DIR)/$(1)/work/check_typ.rpt: $(VIEWS_DIR)/$(1)/oropesa_isp_typ.lib $(VIEWS_DIR)/$(1)/work/check_slow.rpt
	$$(call check_liberty,$$<,$$@,$$(@D)/check_slow.rpt,$$(@D)/check_typ.log)

$(VIEWS_DIR)/$(1)/work/check_fast.rpt: $(VIEWS_DIR)/$(1)/oropesa_isp_fast.lib $(VIEWS_DIR)/$(1)/work/check_slow.rpt \
  $(VIEWS_DIR)/$(1)/work/check_typ.rpt
	$$(call check_liberty,$$<,$$@,$$(@D)/check_slow.rpt $$(@D)/check_typ.rpt,$$(@D)/check_fast.log)

# The order check must reject the slow model against the fast one's clock-to-output
views-check-bad-$(1): $(VIEWS_DIR)/$(1)/oropesa_isp_slow.lib $(VIEWS_DIR)/$(1)/work/check_fast.rpt
	@if MODEL=$(VIEWS_DIR)/$(1)/oropesa_isp_slow.lib REPORT=$(VIEWS_DIR)/$(1)/work/check_swapped.rpt \
	  SLOWER=$(VIEWS_DIR)/$(1)/work/check_fast.rpt $(OPENSTA) -no_init -exit flow/views_check.tcl \
	  > $(VIEWS_DIR)/$(1)/work/check_swapped.log 2>&1; then \
	  echo "the check passed the slow model of $(1) against the fast one"; exit 1; fi
	@grep "^FAIL: .* is not below" $(VIEWS_DIR)/$(1)/work/check_swapped.log
	@echo "the check rejects the slow model of $(1) against the fast one, as it should"
endef

.PHONY: views views-check-bad
views:
views-check-bad: views-check-bad-base

$(eval $(call revision_views,base,$(BASE_DATABASE),$(BASE_NETLIST),$(BASE_DEF),$(BASE_GDS)))

# The two revisions' timing models, and the late change's against the compact derivative's and the fast grade's,
# table by table at each corner
.PHONY: views-compare
views-compare: views
	@for pair in base:eco eco:compact eco:fast; do first=$${pair%:*}; second=$${pair#*:}; \
	  for corner in $(VIEW_CORNERS); do echo "$$first and $$second, $$corner"; \
	  python3 scripts/compare_views.py $(VIEWS_DIR)/$$first/oropesa_isp_$$corner.lib \
	  $(VIEWS_DIR)/$$second/oropesa_isp_$$corner.lib || exit 1; done; done

# The fast grade's views against an earlier release's, kept in a folder of their own (release 1.2's views made at
# commit a145522, for example)
FAST_VIEWS_BEFORE ?= build/views/fast_1.2
.PHONY: fast-views-compare
fast-views-compare: views
	@test -d $(FAST_VIEWS_BEFORE) || { echo "no earlier views in $(FAST_VIEWS_BEFORE)"; exit 1; }
	@for corner in $(VIEW_CORNERS); do echo "$(FAST_VIEWS_BEFORE) and fast, $$corner"; \
	  python3 scripts/compare_views.py $(FAST_VIEWS_BEFORE)/oropesa_isp_$$corner.lib \
	  $(VIEWS_DIR)/fast/oropesa_isp_$$corner.lib || exit 1; done
