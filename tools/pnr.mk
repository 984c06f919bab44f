# LAYOUT TOOLS
# laypnr runs every layout stage, with OpenROAD's commands; openroad draws the pictures
# and KLayout merges the GDS.
LAYPNR ?= laypnr
OPENROAD ?= openroad
KLAYOUT ?= klayout

# laypnr's tree builder spends skew on data paths unless -max_skew bounds it. At 0 it
# builds none on purpose, and later timing repair leaves the trees alone.
# Its leaves aim at the libraries' pace, 0.163 ns of slew at the registers, so a leaf
# of the lanes' sparse registers drove about 20 pins, and a lane's tree took 10 to 14
# inverters and 2.37 ns. With -max_slew 0.25 it took six and 1.83 ns, but 44 clock
# pins then read 151 ps at tt, where sign-off allows 150, and one slow leaf made clk
# 4.666 ns late at ss (full12).
CTS_TOOL_OPTIONS ?= -max_skew 0 -max_slew 0.21

# Hold repair after global routing and in the ECO pads only the ends that miss the
# flow's margin. By default laypnr also pads ends that meet it narrowly, which put
# in 4,851 buffers for 265 ends under the margin (layout of d7a3c87).
HOLD_REPAIR_OPTIONS ?= -hold_missed_only

LAYOUT_ENV = CTS_TOOL_OPTIONS="$(CTS_TOOL_OPTIONS)" HOLD_REPAIR_OPTIONS="$(HOLD_REPAIR_OPTIONS)" RESULTS_DIR=$(PNR_DIR) REPORTS_DIR=$(PNR_REPORTS) THREADS=$(THREADS) \
  CELL_LEF=$(CELL_LEF) NETLIST=$(NETLIST) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
  MACRO_LEFS="$(MACRO_LEFS)" MACRO_LIBS="$(MACRO_LIBS)" \
  FINAL_ODB=$(FINAL_DIR)/5_eco.odb FLOORPLAN_PLAN=$(PNR_DIR)/floorplan_plan.tcl SCAN_CHAINS=$(PNR_DIR)/scan_chains.tcl \
  VIEWS_DIR=$(VIEWS_DIR) OPENROAD_EXE=$(OPENROAD) KLAYOUT_EXE=$(KLAYOUT)

# One step: the script's log goes to logs/, its wall time to logs/times.txt. A second
# argument gives the step more environment and a third names its log.
define layout_step
	@echo "layout: $(1)$(3)"
	@start=$$(date +%s); \
	if ! $(2) $(LAYOUT_ENV) $(LAYPNR) -exit flow/$(1).tcl > $(PNR_LOGS)/$(1)$(3).log 2>&1; then \
	  tail -30 $(PNR_LOGS)/$(1)$(3).log; exit 1; fi; \
	grep -q '^\[ERROR' $(PNR_LOGS)/$(1)$(3).log && { grep '^\[ERROR' $(PNR_LOGS)/$(1)$(3).log; exit 1; }; \
	echo "$(1)$(3) $$(( $$(date +%s) - start )) s" | tee -a $(PNR_LOGS)/times.txt
endef

# CELL VIEW
# The kit's LEF gives the diode's pin a gate area (0.4347 um2) besides its diffusion. The
# antenna check then counts every diode as a gate, and passes a net at a flop's input up to
# four times over the rule that sign-off applies. The run-time copy drops that gate area.
$(CELL_LEF): $(KIT_CELL_LEF) | $(PNR_DIR)/lef
	sed '/^MACRO sky130_fd_sc_hd__diode_2$$/,/^END sky130_fd_sc_hd__diode_2$$/{/ANTENNAGATEAREA/d}' $< > $@

# SRAM VIEWS
# The kit's SRAM LEFs carry no antenna data, so each input pin gets a gate area in
# a run-time copy, and the router protects the nets into them.
$(PNR_DIR)/lef/%.lef: $(KIT)/sky130_sram_macros/lef/%.lef scripts/macro_lef.py | $(PNR_DIR)/lef
	$(PYTHON) scripts/macro_lef.py $< $@

# FLOORPLAN, GRID, SCAN SWAP
$(PNR_DIR)/1_3_scan_swap.def: $(PNR_STAMPS)/floorplan.sha | $(PNR_LOGS) $(PNR_REPORTS)
	$(PYTHON) scripts/floorplan.py --netlist $(NETLIST) --top $(DESIGN) --settings flow/settings.tcl \
	  --lef $(KIT_CELL_LEF) $(foreach l,$(MACRO_LEFS),--lef $(l)) \
	  --tcl $(PNR_DIR)/floorplan_plan.tcl --json $(PNR_REPORTS)/floorplan.json
	$(call layout_step,floorplan)
	$(call layout_step,pdn)
	$(call layout_step,scan_swap)

# PLACEMENT
$(PNR_DIR)/2_3_detail_place.def: $(PNR_STAMPS)/place.sha | $(PNR_LOGS) $(PNR_REPORTS)
	$(call layout_step,global_place)
	$(PYTHON) scripts/scan_chains.py --def $(PNR_DIR)/2_1_global_place.def --settings flow/settings.tcl \
	  --tcl $(PNR_DIR)/scan_chains.tcl --report $(PNR_REPORTS)/scan_chains.txt
	$(call layout_step,scan_stitch)
	$(call layout_step,reset_tree)
	$(call layout_step,detail_place)

# CLOCK TREE
$(PNR_DIR)/3_2_clock_repair.def: $(PNR_STAMPS)/cts.sha | $(PNR_LOGS) $(PNR_REPORTS)
	$(call layout_step,clock_tree)
	$(call layout_step,clock_repair)

# ROUTING
$(PNR_DIR)/4_3_fill.def: $(PNR_STAMPS)/route.sha | $(PNR_LOGS) $(PNR_REPORTS)
	$(call layout_step,global_route)
	$(call layout_step,detail_route)
	$(call layout_step,fill)

# ECO
$(PNR_DIR)/5_eco.def: $(PNR_STAMPS)/eco.sha | $(PNR_LOGS) $(PNR_REPORTS)
	$(call layout_step,eco)

# CROSSING REGISTERS, LAST ROUNDS ON SIGN-OFF'S PORT BUDGETS
$(PNR_DIR)/5_eco_cross.def: $(PNR_STAMPS)/cross.sha | $(PNR_LOGS) $(PNR_REPORTS)
	$(call layout_step,eco_cross)

$(FINAL_DEF): $(PNR_STAMPS)/close.sha | $(PNR_LOGS) $(PNR_REPORTS)
	$(call layout_step,eco_close)

$(PNR_DIR)/final.def: $(FINAL_DEF)
	cp $< $@

# VIEWS
# A session for each corner, each with its own extraction. The slow one also writes the
# netlist and the abstract.
$(VIEWS_DIR)/$(DESIGN).lef: $(PNR_STAMPS)/views.sha | $(PNR_LOGS) $(VIEWS_DIR)
	$(call layout_step,views,VIEW_CORNER=slow,_slow)
	$(call layout_step,views,VIEW_CORNER=fast,_fast)

# GDS
# KLayout takes relative LEF paths from the DEF's folder, so every path is absolute.
$(PNR_DIR)/6_final.gds: $(PNR_STAMPS)/gds.sha
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r scripts/def_to_gds.py \
	  -rd def_path=$(abspath $(FINAL_DEF)) -rd out=$(abspath $@) \
	  -rd tech_lef=$(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	  -rd lefs="$(abspath $(KIT_CELL_LEF) $(MACRO_LEFS))" \
	  -rd gds="$(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(foreach m,$(SRAMS),$(KIT)/sky130_sram_macros/gds/$(m).gds)" \
	  -rd layers=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt > $(PNR_LOGS)/gds.log 2>&1
	@tail -2 $(PNR_LOGS)/gds.log

$(PNR_DIR)/final.gds: $(PNR_DIR)/6_final.gds
	cp $< $@

# ANTENNA CHECK
# The routed layout is read by OpenROAD with the platform's LEFs, as sign-off reads it.
antenna-check: $(PNR_DIR)/final.def
	TECH_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	  CELL_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef MACRO_LEFS="$(MACRO_LEFS)" \
	  DEF=$< REPORT=$(PNR_REPORTS)/antenna_final.rpt \
	  $(OPENROAD) -exit -no_init flow/antenna_check.tcl > $(PNR_LOGS)/antenna_check.log 2>&1 \
	  || { tail -5 $(PNR_LOGS)/antenna_check.log; exit 1; }
	@grep '^antenna check' $(PNR_LOGS)/antenna_check.log

# PICTURES
PICTURE_ENV = QT_QPA_PLATFORM=offscreen TECH_LEF=$(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
  CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)"

$(PICTURES)/placed.png: $(PNR_DIR)/2_3_detail_place.def flow/picture.tcl
	$(PICTURE_ENV) VIEW=density DEF=$< PNG=$@ $(OPENROAD) -exit -no_init flow/picture.tcl > $(PNR_LOGS)/picture_placed.log 2>&1

$(PICTURES)/routed.png: $(PNR_DIR)/final.def flow/picture.tcl
	$(PICTURE_ENV) VIEW=clock DEF=$< PNG=$@ $(OPENROAD) -exit -no_init flow/picture.tcl > $(PNR_LOGS)/picture_routed.log 2>&1

# HAND-OFF
# The chip's views in one folder, from the routed database. Each mode's SDC is written by
# the timer from the constraints as read, and each view is read back in a session of its
# own before the manifest is written.
HANDOFF_ENV = $(LAYOUT_ENV) HANDOFF_DIR=$(HANDOFF_DIR)

# The clock and crossing reports of both corners are taken where they passed after the
# layout's last change, and made again otherwise.
define handoff_report
for report in $(foreach corner,$(CHECK_CORNERS),$(CHECK_REPORTS)/$(1)_$(corner).txt); do \
    if [ ! $$report -nt $(FINAL_DEF) ] || ! grep -q '^$(2): PASS' $$report; then \
      $(MAKE) --no-print-directory $(subst _,-,$(1)) || exit 1; break; fi; \
  done; \
  cp $(foreach corner,$(CHECK_CORNERS),$(CHECK_REPORTS)/$(1)_$(corner).txt) $(HANDOFF_DIR)/
endef

# A read-back passes only with exit 0 and its PASS line.
define handoff_check
$(2) $(HANDOFF_ENV) $(LAYPNR) -exit flow/handoff_check.tcl > $(PNR_LOGS)/handoff_check_$(1).log 2>&1; \
  status=$$?; grep '^handoff check' $(PNR_LOGS)/handoff_check_$(1).log; \
  if [ $$status -ne 0 ] || ! grep -q '^handoff check: .*PASS$$' $(PNR_LOGS)/handoff_check_$(1).log; then \
    echo "handoff check: $(1) failed, log in $(PNR_LOGS)/handoff_check_$(1).log"; exit 1; fi
endef

$(HANDOFF_DIR)/MANIFEST: $(FINAL_DEF) $(PNR_DIR)/final.gds $(VIEWS_DIR)/$(DESIGN).lef $(FUNC_SDC) $(SHIFT_SDC) \
  flow/handoff_sdc.tcl flow/handoff_check.tcl scripts/handoff_manifest.py | $(PNR_LOGS) $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/*
	cp $(FINAL_DIR)/5_eco.odb $(HANDOFF_DIR)/$(DESIGN).odb
	cp $(PNR_DIR)/final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(HANDOFF_DIR)/
	cp $(VIEWS_DIR)/$(DESIGN)_slow.lib $(HANDOFF_DIR)/$(DESIGN)_ss_100C_1v60.lib
	cp $(VIEWS_DIR)/$(DESIGN)_fast.lib $(HANDOFF_DIR)/$(DESIGN)_ff_n40C_1v95.lib
	cp $(VIEWS_DIR)/$(DESIGN).spef $(HANDOFF_DIR)/$(DESIGN)_slow.spef
	cp $(VIEWS_DIR)/$(DESIGN)_fast.spef $(HANDOFF_DIR)/$(DESIGN)_fast.spef
	$(call layout_step,handoff_sdc,VIEW_MODE=func SDC_OUT=$(HANDOFF_DIR)/$(DESIGN)_func.sdc,_func)
	$(call layout_step,handoff_sdc,VIEW_MODE=shift SDC_OUT=$(HANDOFF_DIR)/$(DESIGN)_shift.sdc,_shift)
	@$(call handoff_report,clock_report,clock report)
	@$(call handoff_report,crossing_report,crossing report)
	cp $(foreach corner,$(CHECK_CORNERS),$(CHECK_REPORTS)/crossings_$(corner).tsv) $(HANDOFF_DIR)/
	@$(call handoff_check,slow,HANDOFF_LIB=$(HANDOFF_DIR)/$(DESIGN)_ss_100C_1v60.lib)
	@$(call handoff_check,fast,HANDOFF_LIB=$(HANDOFF_DIR)/$(DESIGN)_ff_n40C_1v95.lib)
	@$(call handoff_check,func,HANDOFF_SDC=$(HANDOFF_DIR)/$(DESIGN)_func.sdc)
	@$(call handoff_check,shift,HANDOFF_SDC=$(HANDOFF_DIR)/$(DESIGN)_shift.sdc)
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --design $(DESIGN) --database $(FINAL_DIR)/5_eco.odb \
	  --stage eco_close --stamp $(PNR_STAMPS)/close.sha > $@.new
	mv $@.new $@
	@cat $@

# The read-back must refuse the committed functional SDC, which sources an installed file.
.PHONY: handoff-check-fails
handoff-check-fails:
	@test -f $(HANDOFF_DIR)/$(DESIGN).v || { echo "handoff check: no netlist in $(HANDOFF_DIR), make handoff first"; exit 1; }
	@if ( $(call handoff_check,fails,HANDOFF_SDC=$(FUNC_SDC)) ) > $(PNR_LOGS)/handoff_check_fails.out 2>&1; then \
	  cat $(PNR_LOGS)/handoff_check_fails.out; echo "handoff check passed $(FUNC_SDC)"; exit 1; fi
	@grep -q '^handoff check: FAIL, .*needs another file' $(PNR_LOGS)/handoff_check_fails.out || \
	  { cat $(PNR_LOGS)/handoff_check_fails.out; echo "handoff check failed, but not on the sourced file"; exit 1; }
	@grep '^handoff check: FAIL' $(PNR_LOGS)/handoff_check_fails.out
	@echo "handoff check refused $(FUNC_SDC) as it should"
