# SETTINGS
# laypnr runs the clock and crossing scripts, and poppy the scan simulation. openroad runs the
# scripts on a placed layout too (CHECK_TOOL=openroad CHECK_TOOL_FLAGS=-no_init), but its SPEF
# reader drops every net whose name holds a '/', so the scripts stop there on a routed one.
BUILD ?= build
PNR_DIR ?= $(BUILD)/pnr
FINAL_DIR ?= $(PNR_DIR)/close
PNR_REPORTS ?= $(PNR_DIR)/reports
PYTHON ?= python3
KIT ?= $(PDK_ROOT)/sky130A/libs.ref
LAYPNR ?= laypnr
POPPY ?= poppy

CHECK_TOOL ?= $(LAYPNR)
CHECK_TOOL_FLAGS ?=
CHECK_THREADS ?= 4
CHECK_REPORTS ?= $(BUILD)/reports
CHECK_WORK ?= $(BUILD)/checks
CHECK_SDC ?= constraints/func.sdc
CHECK_SETTINGS ?= flow/settings.tcl
CHECK_TIGHT := tests/cases/clock_limits_tight.tcl

# The latest stage with a layout, the final one first, unless CHECK_LAYOUT names one (a
# DEF, or a netlist with its SPEFs).
CHECK_STAGES := 5_eco 4_3_fill 3_2_clock_repair 3_1_clock_tree 2_3_detail_place
CHECK_LAYOUT ?= $(firstword $(wildcard $(FINAL_DIR)/5_eco.def $(CHECK_STAGES:%=$(PNR_DIR)/%.def)))

# PARASITICS BY CORNER
# Each corner is timed in a session of its own, with the SPEF that the kit's rules for its
# end of the RC spread made (max at ss, min at ff). The final layout always names both
# SPEFs, so that a missing one fails. An earlier stage takes its own where they are newer
# than the layout, and the scripts extract or estimate otherwise.
CHECK_CORNERS := ss_100C_1v60 ff_n40C_1v95
CHECK_RC_ss_100C_1v60 := MAX
CHECK_RC_ff_n40C_1v95 := MIN
check_stage_spef = $(if $(filter %/5_eco.def %/5_eco.odb,$(CHECK_LAYOUT)),$(basename $(CHECK_LAYOUT))_$(1).spef,\
  $(shell spef=$(basename $(CHECK_LAYOUT))_$(1).spef; [ -f "$(CHECK_LAYOUT)" ] && [ -f $$spef ] && \
  { [ $$spef -nt $(CHECK_LAYOUT) ] || [ "$(suffix $(CHECK_LAYOUT))" = .v ]; } && echo $$spef))
CHECK_SPEF_MAX ?= $(call check_stage_spef,max)
CHECK_SPEF_MIN ?= $(call check_stage_spef,min)
corner_spef = $(strip $(CHECK_SPEF_$(CHECK_RC_$(1))))

# A netlist given as the layout is simulated as it is. The views' netlist is taken for the
# final stage once it is newer than the layout, and other stages have one written.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_NETLIST := $(VIEWS_DIR)/oswego_zcp.v
SCAN_LAYOUT ?= $(CHECK_LAYOUT)
SCAN_DERIVED := $(CHECK_WORK)/$(basename $(notdir $(SCAN_LAYOUT))).v
SCAN_NETLIST ?= $(strip $(if $(filter %.v,$(SCAN_LAYOUT)),$(SCAN_LAYOUT),\
  $(if $(and $(filter %/5_eco.def,$(SCAN_LAYOUT)),$(shell [ $(VIEWS_NETLIST) -nt $(SCAN_LAYOUT) ] && echo yes)),\
  $(VIEWS_NETLIST),$(SCAN_DERIVED))))
SCAN_SEED ?= 1

.PHONY: clock-report crossing-report scan-sim check-fails clock-report-fails crossing-report-fails \
  scan-sim-fails spef-corner-fails

# TIMING CHECKS
# $(1) script, $(2) report name, $(3) verdict prefix, $(4) settings, $(5) report folder, $(6) work
# folder, $(7) corner, $(8) SPEF, $(9) more environment. A run passes only with exit 0 and its
# PASS line, so a crash or a missing input fails it.
define timing_check
test -f "$(CHECK_LAYOUT)" || { echo "$(3): FAIL, no layout (CHECK_LAYOUT=$(CHECK_LAYOUT))"; exit 1; }; \
  mkdir -p $(5) $(6); \
  CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_SDC=$(CHECK_SDC) CHECK_CORNER=$(7) CHECK_SPEF="$(8)" CHECK_SETTINGS="$(4)" \
  CHECK_REPORT=$(5)/$(2).txt CHECK_EXTRACTED=$(6)/$(2).spef $(9) \
  $(CHECK_TOOL) $(CHECK_TOOL_FLAGS) -threads $(CHECK_THREADS) -exit $(1) > $(6)/$(2).log 2>&1; \
  status=$$?; \
  if grep -q '^$(3) of ' $(6)/$(2).log; then sed -n '/^$(3) of /,$$p' $(6)/$(2).log; \
  else tail -20 $(6)/$(2).log; fi; \
  if [ $$status -ne 0 ] || ! grep -q '^$(3): PASS' $(6)/$(2).log; then \
    echo "$(3): failed, log in $(6)/$(2).log"; exit 1; fi
endef

# Every corner runs, whatever the one before gave, and the target fails if any did.
clock-report:
	@failed=0; \
	$(foreach corner,$(CHECK_CORNERS),\
	  ( $(call timing_check,scripts/clock_report.tcl,clock_report_$(corner),clock report,$(CHECK_SETTINGS),$(CHECK_REPORTS),$(CHECK_WORK),$(corner),$(call corner_spef,$(corner)),) ) \
	  || failed=$$((failed + 1)); ) \
	echo "clock-report: $$failed of $(words $(CHECK_CORNERS)) corners failed"; [ $$failed -eq 0 ]

crossing-report:
	@failed=0; \
	$(foreach corner,$(CHECK_CORNERS),\
	  ( $(call timing_check,scripts/crossing_report.tcl,crossing_report_$(corner),crossing report,$(CHECK_SETTINGS),$(CHECK_REPORTS),$(CHECK_WORK),$(corner),$(call corner_spef,$(corner)),CHECK_TABLE=$(CHECK_REPORTS)/crossings_$(corner).tsv) ) \
	  || failed=$$((failed + 1)); ) \
	echo "crossing-report: $$failed of $(words $(CHECK_CORNERS)) corners failed"; [ $$failed -eq 0 ]

# SCAN SHIFT
# No layout or netlist of the flow is a prerequisite here, because make would then run the
# flow to bring it up to date. The netlist is written from the layout when it is older.
define scan_netlist
if [ "$(SCAN_NETLIST)" = "$(SCAN_DERIVED)" ] && { [ ! -f "$(SCAN_DERIVED)" ] || [ "$(SCAN_LAYOUT)" -nt "$(SCAN_DERIVED)" ]; }; then \
    test -f "$(SCAN_LAYOUT)" || { echo "scan sim: FAIL, no layout (SCAN_LAYOUT=$(SCAN_LAYOUT))"; exit 1; }; \
    mkdir -p $(CHECK_WORK); \
    echo "scan sim: writing $(SCAN_DERIVED) from $(SCAN_LAYOUT)"; \
    SCAN_LAYOUT=$(SCAN_LAYOUT) SCAN_NETLIST=$(SCAN_DERIVED).new $(LAYPNR) -exit tests/scan/write_netlist.tcl \
      > $(CHECK_WORK)/write_netlist.log 2>&1 || { tail -20 $(CHECK_WORK)/write_netlist.log; exit 1; }; \
    mv $(SCAN_DERIVED).new $(SCAN_DERIVED); \
  fi
endef

SCAN_LEFS := $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
  $(KIT)/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
  $(KIT)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SCAN_MODELS := -v $(KIT)/sky130_fd_sc_hd/verilog/primitives.v -v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
SCAN_EXPECT = $(if $(wildcard $(PNR_REPORTS)/scan_chains.txt),--expect $(PNR_REPORTS)/scan_chains.txt)

# $(1) netlist, $(2) report folder, $(3) work folder. The trace gives each chain's length, and
# the simulation must see the pattern at scan_out after exactly that many clocks.
define scan_check
test -f "$(1)" || { echo "scan sim: FAIL, no netlist $(1)"; exit 1; }; \
  mkdir -p $(2) $(3); \
  $(PYTHON) scripts/scan_chains_trace.py $(1) $(foreach lef,$(SCAN_LEFS),--lef $(lef)) $(SCAN_EXPECT) \
    --hex $(3)/scan_chains.hex --report $(2)/scan_chains.tsv > $(3)/scan_trace.log 2>&1; \
  status=$$?; cat $(3)/scan_trace.log; [ $$status -eq 0 ] || exit 1; \
  $(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --threads 4 $(SCAN_MODELS) $(1) tests/scan/zcp_scan_tb.sv \
    --top zcp_scan_tb +chains=$(3)/scan_chains.hex +seed=$(SCAN_SEED) > $(3)/scan_sim.log 2>&1; \
  status=$$?; grep -E '^(scan sim|SCAN|ERROR)' $(3)/scan_sim.log; \
  if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' $(3)/scan_sim.log; then \
    echo "scan sim: failed, log in $(3)/scan_sim.log"; exit 1; fi
endef

scan-sim:
	@$(scan_netlist)
	@echo "scan sim of $(SCAN_NETLIST)"
	@$(call scan_check,$(SCAN_NETLIST),$(CHECK_REPORTS),$(CHECK_WORK))

# CHECKS ON BAD INPUTS
# Each check must refuse its bad input. The clock and crossing reports get limits that no
# tree meets, at ss only. The scan check gets the netlist with one flop's scan enable tied
# low, which only the simulation can see, and with one flop's scan input tied low, which
# cuts a chain.
CHECK_FAILS := $(CHECK_WORK)/fails
FAILS_CORNER := $(firstword $(CHECK_CORNERS))

clock-report-fails:
	@mkdir -p $(CHECK_FAILS)
	@if ( $(call timing_check,scripts/clock_report.tcl,clock_report,clock report,$(CHECK_SETTINGS) $(CHECK_TIGHT),$(CHECK_FAILS),$(CHECK_FAILS),$(FAILS_CORNER),$(call corner_spef,$(FAILS_CORNER)),) ) \
	  > $(CHECK_FAILS)/clock_report.out 2>&1; then \
	  cat $(CHECK_FAILS)/clock_report.out; echo "clock-report passed with $(CHECK_TIGHT)"; exit 1; fi
	@test $$(grep -c '^clk.* FAIL .*skew' $(CHECK_FAILS)/clock_report.out) -eq 3 || \
	  { cat $(CHECK_FAILS)/clock_report.out; echo "clock-report failed, but not on the skew of all three clocks"; exit 1; }
	@grep '^clk.* FAIL\|^clock report: FAIL' $(CHECK_FAILS)/clock_report.out
	@echo "clock-report refused $(CHECK_TIGHT) as it should"

crossing-report-fails:
	@mkdir -p $(CHECK_FAILS)
	@if ( $(call timing_check,scripts/crossing_report.tcl,crossing_report,crossing report,$(CHECK_SETTINGS) $(CHECK_TIGHT),$(CHECK_FAILS),$(CHECK_FAILS),$(FAILS_CORNER),$(call corner_spef,$(FAILS_CORNER)),CHECK_TABLE=$(CHECK_FAILS)/crossings.tsv) ) \
	  > $(CHECK_FAILS)/crossing_report.out 2>&1; then \
	  cat $(CHECK_FAILS)/crossing_report.out; echo "crossing-report passed with $(CHECK_TIGHT)"; exit 1; fi
	@grep -q '^crossing report: FAIL, pairs over' $(CHECK_FAILS)/crossing_report.out || \
	  { cat $(CHECK_FAILS)/crossing_report.out; echo "crossing-report failed, but not on its pairs"; exit 1; }
	@grep '^crossing report: FAIL' $(CHECK_FAILS)/crossing_report.out
	@echo "crossing-report refused $(CHECK_TIGHT) as it should"

scan-sim-fails:
	@$(scan_netlist)
	@mkdir -p $(CHECK_FAILS)
	@$(PYTHON) tests/cases/scan_chain_break.py --pin SCE $(SCAN_NETLIST) $(CHECK_FAILS)/scan_enable_cut.v
	@if ( $(call scan_check,$(CHECK_FAILS)/scan_enable_cut.v,$(CHECK_FAILS),$(CHECK_FAILS)) ) > $(CHECK_FAILS)/scan_sim.out 2>&1; then \
	  cat $(CHECK_FAILS)/scan_sim.out; echo "scan-sim passed a netlist with a flop out of shift"; exit 1; fi
	@grep -q '^ERROR.*SCAN FAIL' $(CHECK_FAILS)/scan_sim.out || \
	  { cat $(CHECK_FAILS)/scan_sim.out; echo "scan-sim failed, but not in the simulation"; exit 1; }
	@grep 'SCAN FAIL\|errors *[1-9]' $(CHECK_FAILS)/scan_sim.out
	@$(PYTHON) tests/cases/scan_chain_break.py --pin SCD $(SCAN_NETLIST) $(CHECK_FAILS)/scan_chain_cut.v
	@if ( $(call scan_check,$(CHECK_FAILS)/scan_chain_cut.v,$(CHECK_FAILS),$(CHECK_FAILS)) ) > $(CHECK_FAILS)/scan_trace.out 2>&1; then \
	  cat $(CHECK_FAILS)/scan_trace.out; echo "scan-sim passed a netlist with a cut chain"; exit 1; fi
	@grep '^scan trace: FAIL' $(CHECK_FAILS)/scan_trace.out || \
	  { cat $(CHECK_FAILS)/scan_trace.out; echo "scan-sim failed, but not in the trace"; exit 1; }
	@echo "scan-sim refused both broken netlists as it should"

# The clock report at ss gets the min SPEF, then that SPEF under a name with no rules file,
# then under a name whose rules file is the max SPEF's. Each must stop before any timing.
SPEF_FAILS := $(CHECK_FAILS)/spef
define spef_refusal
if ( $(call timing_check,scripts/clock_report.tcl,clock_report_$(1),clock report,$(CHECK_SETTINGS),$(SPEF_FAILS),$(SPEF_FAILS),$(FAILS_CORNER),$(2),) ) \
  > $(SPEF_FAILS)/$(1).out 2>&1; then \
  cat $(SPEF_FAILS)/$(1).out; echo "clock-report passed at $(FAILS_CORNER) with $(2)"; exit 1; fi; \
  grep -q '^clock report: FAIL, .*$(3)' $(SPEF_FAILS)/$(1).out || \
  { cat $(SPEF_FAILS)/$(1).out; echo "clock-report failed with $(2), but not for its $(4)"; exit 1; }; \
  grep '^clock report: FAIL' $(SPEF_FAILS)/$(1).out
endef

spef-corner-fails:
	@test -f "$(CHECK_SPEF_MIN)" || { echo "spef-corner-fails: no min SPEF (CHECK_SPEF_MIN=$(CHECK_SPEF_MIN))"; exit 1; }
	@test -f "$(CHECK_SPEF_MAX).rules" || { echo "spef-corner-fails: no rules file $(CHECK_SPEF_MAX).rules"; exit 1; }
	@mkdir -p $(SPEF_FAILS)
	@$(call spef_refusal,wrong_rules,$(CHECK_SPEF_MIN),not the max rules,rules)
	@ln -sf $(abspath $(CHECK_SPEF_MIN)) $(SPEF_FAILS)/unrecorded.spef
	@rm -f $(SPEF_FAILS)/unrecorded.spef.rules
	@$(call spef_refusal,unrecorded,$(SPEF_FAILS)/unrecorded.spef,no rules file,missing rules file)
	@ln -sf $(abspath $(CHECK_SPEF_MIN)) $(SPEF_FAILS)/other_hash.spef
	@cp $(CHECK_SPEF_MAX).rules $(SPEF_FAILS)/other_hash.spef.rules
	@$(call spef_refusal,other_hash,$(SPEF_FAILS)/other_hash.spef,has sha256,hash)
	@echo "clock-report refused the min SPEF at $(FAILS_CORNER), and a SPEF without or against its rules file, as it should"

check-fails: clock-report-fails crossing-report-fails scan-sim-fails spef-corner-fails

# RESET ASSERTION
# One session for each mode and corner, each corner with its own SPEF.
.PHONY: reset-report reset-report-fails
RESET_MODES := func shift
RESET_CORNERS := $(CHECK_CORNERS)
RESET_BAD_SDC := tests/cases/reset_clock_groups.sdc

# $(1) mode, $(2) corner, $(3) SDC, $(4) report folder, $(5) work folder
define reset_check
$(call timing_check,scripts/reset_assert_report.tcl,reset_assert_$(1)_$(2),reset assert report,$(CHECK_SETTINGS),$(4),$(5),$(2),$(call corner_spef,$(2)),\
  CHECK_SDC=$(3) CHECK_MODE=$(1))
endef

reset-report:
	@failed=0; \
	$(foreach mode,$(RESET_MODES),$(foreach corner,$(RESET_CORNERS),\
	  ( $(call reset_check,$(mode),$(corner),constraints/$(mode).sdc,$(CHECK_REPORTS),$(CHECK_WORK)) ) || failed=$$((failed + 1)); )) \
	echo "reset-report: $$failed of 4 sessions failed"; [ $$failed -eq 0 ]

# The bad SDC declares the clocks asynchronous, so every reset must be refused for
# having no timed path into another domain, whatever its slack on the real layout.
reset-report-fails:
	@mkdir -p $(CHECK_FAILS)
	@if ( $(call reset_check,func,$(firstword $(RESET_CORNERS)),$(RESET_BAD_SDC),$(CHECK_FAILS),$(CHECK_FAILS)) ) \
	  > $(CHECK_FAILS)/reset_assert.out 2>&1; then \
	  cat $(CHECK_FAILS)/reset_assert.out; echo "reset-report passed with $(RESET_BAD_SDC)"; exit 1; fi
	@test $$(grep -c '^  [a-z_]*: no timed path' $(CHECK_FAILS)/reset_assert.out) -eq 3 || \
	  { cat $(CHECK_FAILS)/reset_assert.out; echo "reset-report failed, but not on the missing paths of all three resets"; exit 1; }
	@grep 'none timed\|no timed path\|^reset assert report: FAIL' $(CHECK_FAILS)/reset_assert.out
	@echo "reset-report refused $(RESET_BAD_SDC) as it should"

# FORWARDED CLOCKS
# Latency of clk_h_out and clk_q_out in the hand-off views, one corner a session.
.PHONY: forwarded-clocks
forwarded-clocks: $(HANDOFF_DIR)/MANIFEST
	@mkdir -p $(CHECK_WORK)
	@for corner in slow fast; do \
	  HANDOFF_DIR=$(HANDOFF_DIR) VIEW_CORNER=$$corner $(LAYPNR) -exit scripts/forwarded_clocks.tcl \
	    > $(CHECK_WORK)/forwarded_clocks_$$corner.log 2>&1; status=$$?; \
	  grep '^forwarded clocks' $(CHECK_WORK)/forwarded_clocks_$$corner.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^forwarded clocks: PASS' $(CHECK_WORK)/forwarded_clocks_$$corner.log; then \
	    echo "forwarded clocks: failed, log in $(CHECK_WORK)/forwarded_clocks_$$corner.log"; exit 1; fi; \
	done

# COUPLING ON QUIET NETS
# The reset, scan_en and test_mode trees, traced on the layout, and the share of coupling
# in each net's capacitance on each corner's extraction. The signoff target gives the
# sign-off extraction, and the ECO's SPEFs serve otherwise.
.PHONY: coupling-report coupling-report-fails
COUPLING_CEILING := 0.33
COUPLING_LAYOUT ?= $(FINAL_DIR)/5_eco.def
COUPLING_SPEF_ss_100C_1v60 ?= $(FINAL_DIR)/5_eco_max.spef
COUPLING_SPEF_ff_n40C_1v95 ?= $(FINAL_DIR)/5_eco_min.spef

# $(1) corner, $(2) SPEF, $(3) ceiling, $(4) report folder, $(5) work folder, $(6) more options
define coupling_check
test -f "$(COUPLING_LAYOUT)" || { echo "coupling report: FAIL, no layout $(COUPLING_LAYOUT)"; exit 1; }; \
  test -f "$(2)" || { echo "coupling report: FAIL, no SPEF $(2)"; exit 1; }; \
  mkdir -p $(4) $(5); \
  CHECK_LAYOUT=$(COUPLING_LAYOUT) CHECK_CORNER=$(1) CHECK_TABLE=$(5)/quiet_nets_$(1).tsv \
    $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/static_nets.tcl > $(5)/quiet_nets_$(1).log 2>&1 || \
    { tail -5 $(5)/quiet_nets_$(1).log; echo "coupling report: FAIL, no table of quiet nets"; exit 1; }; \
  grep '^static nets' $(5)/quiet_nets_$(1).log; \
  $(PYTHON) scripts/coupling_report.py --spef $(2) --nets $(5)/quiet_nets_$(1).tsv --ceiling $(3) \
    --report $(4)/coupling_report_$(1).txt $(6)
endef

# A corner passes when no quiet net is over the ceiling, or when its misses stay within
# the corner's field of the coupling_report row in signoff/pending. Any other outcome,
# a missing layout, SPEF or net table among them, fails.
COUPLING_PENDING := signoff/pending

coupling-report:
	@failed=0; \
	$(foreach corner,$(CHECK_CORNERS),\
	  ( $(call coupling_check,$(corner),$(COUPLING_SPEF_$(corner)),$(COUPLING_CEILING),$(CHECK_REPORTS),$(CHECK_WORK),\
	    --pending $(COUPLING_PENDING) --corner $(corner)) ) \
	  || failed=$$((failed + 1)); ) \
	echo "coupling-report: $$failed of $(words $(CHECK_CORNERS)) corners failed"; \
	[ $$failed -eq 0 ]

# The report must refuse the ss extraction against a ceiling that every coupled net
# passes, the same SPEF with its coupling capacitors taken out, and that ceiling's
# misses against a pending row that lists one net.
COUPLING_SMALL_PENDING := tests/cases/coupling_pending_one_net.txt
coupling-report-fails:
	@mkdir -p $(CHECK_FAILS)
	@if ( $(call coupling_check,$(FAILS_CORNER),$(COUPLING_SPEF_$(FAILS_CORNER)),0.01,$(CHECK_FAILS),$(CHECK_FAILS)) ) \
	  > $(CHECK_FAILS)/coupling_ceiling.out 2>&1; then \
	  cat $(CHECK_FAILS)/coupling_ceiling.out; echo "coupling-report passed with a ceiling of 0.01"; exit 1; fi
	@grep '^coupling report: FAIL, [0-9]* nets over' $(CHECK_FAILS)/coupling_ceiling.out || \
	  { cat $(CHECK_FAILS)/coupling_ceiling.out; echo "coupling-report failed, but not on its nets"; exit 1; }
	@$(PYTHON) tests/cases/spef_ground_only.py $(COUPLING_SPEF_$(FAILS_CORNER)) $(CHECK_FAILS)/ground_only.spef
	@if ( $(call coupling_check,$(FAILS_CORNER),$(CHECK_FAILS)/ground_only.spef,$(COUPLING_CEILING),$(CHECK_FAILS),$(CHECK_FAILS)) ) \
	  > $(CHECK_FAILS)/coupling_ground.out 2>&1; then \
	  cat $(CHECK_FAILS)/coupling_ground.out; echo "coupling-report passed a SPEF without coupling"; exit 1; fi
	@grep '^coupling report: FAIL, .*no coupling capacitance' $(CHECK_FAILS)/coupling_ground.out || \
	  { cat $(CHECK_FAILS)/coupling_ground.out; echo "coupling-report failed, but not for the missing coupling"; exit 1; }
	@rm -f $(CHECK_FAILS)/ground_only.spef
	@if ( $(call coupling_check,$(FAILS_CORNER),$(COUPLING_SPEF_$(FAILS_CORNER)),0.01,$(CHECK_FAILS),$(CHECK_FAILS),\
	  --pending $(COUPLING_SMALL_PENDING) --corner $(FAILS_CORNER)) ) > $(CHECK_FAILS)/coupling_pending.out 2>&1; then \
	  cat $(CHECK_FAILS)/coupling_pending.out; echo "coupling-report passed more misses than the pending row lists"; exit 1; fi
	@grep '^coupling report: FAIL, [0-9]* nets over .*pending row' $(CHECK_FAILS)/coupling_pending.out || \
	  { cat $(CHECK_FAILS)/coupling_pending.out; echo "coupling-report failed, but not against the pending row"; exit 1; }
	@echo "coupling-report refused a ceiling of 0.01, a SPEF without coupling and misses beyond a pending row, as it should"
