DESIGN := oswego_zcp
BUILD := build
SYNTH_DIR := $(BUILD)/synth
LIB_DIR := $(BUILD)/lib
PNR_DIR := $(BUILD)/pnr
PNR_LOGS := $(PNR_DIR)/logs
PNR_REPORTS := $(PNR_DIR)/reports
PNR_STAMPS := $(PNR_DIR)/stamps
# The final layout, after the last rounds on sign-off's port budgets
FINAL_DIR := $(PNR_DIR)/close
FINAL_DEF := $(FINAL_DIR)/5_eco.def
VIEWS_DIR := $(BUILD)/views
HANDOFF_DIR := $(BUILD)/handoff
PICTURES := runs

NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
THREADS ?= 8
PYTHON ?= python3

KIT := $(PDK_ROOT)/sky130A/libs.ref
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
KIT_CELL_LEF := $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
KIT_MACRO_LEFS := $(foreach m,$(SRAMS),$(KIT)/sky130_sram_macros/lef/$(m).lef)
MACRO_LEFS := $(foreach m,$(SRAMS),$(PNR_DIR)/lef/$(m).lef)
CELL_LEF := $(PNR_DIR)/lef/sky130_fd_sc_hd.lef
MACRO_LIBS := $(foreach m,$(SRAMS),$(LIB_DIR)/$(m)_TT_1p8V_25C.lib)

.PHONY: all synth floorplan place cts route eco gds views picture check-floorplan antenna-check \
  check-floorplan-fails handoff clean FORCE

all: route

-include tools/synth.mk
include tools/pnr.mk

# STAGES
synth: $(NETLIST)
floorplan: $(PNR_DIR)/1_3_scan_swap.def
place: $(PNR_DIR)/2_3_detail_place.def
cts: $(PNR_DIR)/3_2_clock_repair.def
route: $(PNR_DIR)/4_3_fill.def
eco: $(PNR_DIR)/final.def
gds: $(PNR_DIR)/final.gds
views: $(VIEWS_DIR)/$(DESIGN).lef
handoff: $(HANDOFF_DIR)/MANIFEST
picture: $(PICTURES)/placed.png $(PICTURES)/routed.png

# FOLDERS
$(PNR_DIR) $(PNR_LOGS) $(PNR_REPORTS) $(PNR_STAMPS) $(PNR_DIR)/lef $(VIEWS_DIR) $(HANDOFF_DIR):
	mkdir -p $@

# CONTENT STAMPS
# A stage's stamp holds one hash of its inputs' content and of the settings that
# shape it. The file is rewritten only when the hash changes, so a stage is redone
# when its inputs change and not when they are merely touched.
define stamp
	@{ sha256sum $(sort $(2)); echo '$(3)'; } | sha256sum | cut -c1-64 > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

FLOW_COMMON := flow/common.tcl flow/settings.tcl scripts/flowlib.py
STAMP_WORDS := threads=$(THREADS) cts=$(CTS_TOOL_OPTIONS) hold=$(HOLD_REPAIR_OPTIONS)

$(PNR_STAMPS)/floorplan.sha: $(NETLIST) $(FUNC_SDC) $(CELL_LEF) $(MACRO_LEFS) $(MACRO_LIBS) FORCE | $(PNR_STAMPS)
	$(call stamp,$@,$(NETLIST) $(FUNC_SDC) $(CELL_LEF) $(MACRO_LEFS) $(MACRO_LIBS) $(FLOW_COMMON) \
	  scripts/floorplan.py flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl,$(STAMP_WORDS))

$(PNR_STAMPS)/place.sha: $(PNR_DIR)/1_3_scan_swap.def FORCE | $(PNR_STAMPS)
	$(call stamp,$@,$< $(FUNC_SDC) $(FLOW_COMMON) scripts/scan_chains.py \
	  flow/global_place.tcl flow/scan_stitch.tcl flow/reset_tree.tcl flow/detail_place.tcl,$(STAMP_WORDS))

$(PNR_STAMPS)/cts.sha: $(PNR_DIR)/2_3_detail_place.def FORCE | $(PNR_STAMPS)
	$(call stamp,$@,$< $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_COMMON) flow/clock_tree.tcl flow/clock_repair.tcl,$(STAMP_WORDS))

$(PNR_STAMPS)/route.sha: $(PNR_DIR)/3_2_clock_repair.def FORCE | $(PNR_STAMPS)
	$(call stamp,$@,$< $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_COMMON) flow/global_route.tcl flow/detail_route.tcl \
	  flow/fill.tcl,$(STAMP_WORDS))

$(PNR_STAMPS)/eco.sha: $(PNR_DIR)/4_3_fill.def FORCE | $(PNR_STAMPS)
	$(call stamp,$@,$< $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_COMMON) flow/eco.tcl flow/extract_rc.tcl scripts/coupling_report.py scripts/metal_holes.py \
	  $(wildcard flow/eco_edits.tcl),$(STAMP_WORDS))

# Skew buffers for the crossing registers on the ECO's finished layout, then the last
# rounds on sign-off's port budgets in a folder of their own; that layout is the final one.
$(PNR_STAMPS)/cross.sha: $(PNR_DIR)/5_eco.def FORCE | $(PNR_STAMPS)
	$(call stamp,$@,$< $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_COMMON) flow/eco_cross.tcl,$(STAMP_WORDS))

$(PNR_STAMPS)/close.sha: $(PNR_DIR)/5_eco_cross.def FORCE | $(PNR_STAMPS)
	$(call stamp,$@,$< $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_COMMON) flow/eco.tcl flow/eco_close.tcl flow/extract_rc.tcl \
	  scripts/coupling_report.py scripts/metal_holes.py,$(STAMP_WORDS))

$(PNR_STAMPS)/views.sha: $(FINAL_DEF) FORCE | $(PNR_STAMPS)
	$(call stamp,$@,$< $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_COMMON) flow/views.tcl,$(STAMP_WORDS))

$(PNR_STAMPS)/gds.sha: $(FINAL_DEF) FORCE | $(PNR_STAMPS)
	$(call stamp,$@,$< scripts/def_to_gds.py,)

# FLOORPLAN CHECK
CHECK_DEF ?= $(PNR_DIR)/2_3_detail_place.def
CHECK_ARGS = --settings flow/settings.tcl --lef $(KIT_CELL_LEF) $(foreach l,$(KIT_MACRO_LEFS),--lef $(l))

check-floorplan: $(CHECK_DEF)
	$(PYTHON) scripts/check_floorplan.py $(CHECK_ARGS) --def $(CHECK_DEF)

# The check must refuse a floorplan with a macro moved into the notch.
check-floorplan-fails:
	@if $(PYTHON) scripts/check_floorplan.py $(CHECK_ARGS) --def tests/cases/macro_in_notch.def \
	  > $(BUILD)/check_floorplan_fails.log 2>&1; then \
	  cat $(BUILD)/check_floorplan_fails.log; echo "check-floorplan passed a bad floorplan"; exit 1; fi
	@grep -q "notch" $(BUILD)/check_floorplan_fails.log || { cat $(BUILD)/check_floorplan_fails.log; exit 1; }
	@grep "FAIL" $(BUILD)/check_floorplan_fails.log
	@echo "check-floorplan refused tests/cases/macro_in_notch.def as it should"

clean:
	rm -rf $(PNR_DIR) $(VIEWS_DIR)

# VERIFICATION AND SIGN-OFF
-include tools/checks.mk
-include tools/sim.mk
-include tools/equiv.mk

SIGNOFF_CONFIG := signoff/oswego_zcp.toml
SIGNOFF_DIR := $(BUILD)/signoff
# The routing check's tool holds the whole layout, 25 to 26 GB for each strip, and
# was killed for memory beside DRC at three jobs on a 47 GB machine (full15). Two
# jobs leave room for it and one other check.
SIGNOFF_JOBS ?= 2
ROUTE_LOG := $(PNR_LOGS)/eco_close.log

.PHONY: function-check bench-directed early-check route-check route-check-fails ci ci-steps signoff model

# Lock, design, bench, coverage and mutants need only the sources.
function-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_DIR)/function

# Directed runs of the bench beyond the twelve that sign-off runs.
DIRECTED_RUNS := bind_wait late_block short_extended drop_order reset_read

bench-directed:
	@mkdir -p $(BUILD)
	BENCH_BUILD=$(BUILD)/bench_directed sh tb/run.sh $(DIRECTED_RUNS)

early-check: $(PNR_DIR)/2_3_detail_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/early

# Router violations and negative slack of the last stage fail unless a row of signoff/pending
# allows the measured figures.
route-check: eco
	$(PYTHON) scripts/check_route.py --log $(ROUTE_LOG) --pending signoff/pending

route-check-fails:
	@if $(PYTHON) scripts/check_route.py --log tests/cases/route_log_violations.log \
	  --pending /dev/null > $(BUILD)/route_check_fails.log 2>&1; then \
	  cat $(BUILD)/route_check_fails.log; echo "route check passed a log with violations"; exit 1; fi
	@if $(PYTHON) scripts/check_route.py --log tests/cases/route_log_wide_miss.log \
	  --pending tests/cases/route_pending_small_miss.txt > $(BUILD)/route_check_beyond.log 2>&1; then \
	  cat $(BUILD)/route_check_beyond.log; echo "route check passed a miss beyond its pending row"; exit 1; fi
	@grep -q 'beyond the pending row' $(BUILD)/route_check_beyond.log || { cat $(BUILD)/route_check_beyond.log; exit 1; }
	@echo "route check refused tests/cases/route_log_violations.log, and route_log_wide_miss.log against a smaller pending row, as it should"

CI_STEPS := function-check bench-directed synth route route-check views equivalence early-check check-floorplan \
  xcheck reset-report coupling-report route-check-fails check-floorplan-fails xcheck-fails reset-report-fails \
  coupling-report-fails

ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

# The coupling report reads sign-off's own extraction of each corner.
SIGNOFF_PARASITICS := $(SIGNOFF_DIR)/full/parasitics

signoff: eco gds views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_DIR)/full
	$(MAKE) clock-report crossing-report scan-sim xcheck reset-report check-fails xcheck-fails \
	  reset-report-fails
	$(MAKE) coupling-report coupling-report-fails $(foreach corner,ss_100C_1v60 ff_n40C_1v95,\
	  COUPLING_SPEF_$(corner)=$(SIGNOFF_PARASITICS)/$(corner).spef)

model:
	$(MAKE) -C model
