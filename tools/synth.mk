# SETTINGS
PDK_ROOT ?= /opt/pdk
KIT_REF := $(PDK_ROOT)/sky130A/libs.ref
SYNTH_DIR ?= build/synth
EQCHECK_DIR := build/eqcheck
LIB_DIR ?= build/lib

RTL_SOURCES := rtl/zcp_pkg.sv $(filter-out rtl/zcp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CELL_LIB := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_VIEWS := sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C
SRAM_LIBS := $(SRAM_VIEWS:%=$(LIB_DIR)/%.lib)
SYNTH_LEFS := $(KIT_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
  $(KIT_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
  $(KIT_REF)/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
  $(KIT_REF)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SYNTH_INPUTS := $(RTL_SOURCES) constraints/func.sdc /opt/signoff/sdc.tcl tools/synth.tcl \
  $(CELL_LIB) $(SRAM_LIBS) $(SYNTH_LEFS)
SYNTH_TRIAL_LANES := 2 3 4 5

.PHONY: synth synth-trial eqcheck synth-libs clean-synth synth-always

synth: $(SYNTH_DIR)/oswego_zcp.v
synth-libs: $(SRAM_LIBS)
eqcheck: $(EQCHECK_DIR)/passed

# CONTENT STAMPS
# A stage depends on a stamp that holds the hash of its inputs and of the words given.
# The stamp is rewritten only when that hash changes, so new dates alone redo nothing.
define write_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

synth-always:

# SRAM VIEWS
# The kit's SRAM views limit their address and mask pins to 0.04 ns, which stops timing
# repair at the slow corner. The flow reads copies without that limit, and the SDC sets
# a limit of its own.
$(LIB_DIR)/%.lib: $(KIT_REF)/sky130_sram_macros/lib/%.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@.new
	mv -f $@.new $@

# SYNTHESIS
$(SYNTH_DIR)/inputs.sha256: $(SYNTH_INPUTS) synth-always
	$(call write_stamp,$(SYNTH_INPUTS),$(shell gatesyn --version))

$(SYNTH_DIR)/oswego_zcp.v: $(SYNTH_DIR)/inputs.sha256
	rm -f $@
	gatesyn tools/synth.tcl $(@D) "" $(RTL_SOURCES) > $(@D)/synth.log 2>&1 \
	  || { grep -A2 '^ERROR' $(@D)/synth.log; exit 1; }

# TRIAL SYNTHESIS
# NUM_LANES is set here only; the RTL keeps its default.
.PRECIOUS: $(SYNTH_DIR)/trial/lanes_%/inputs.sha256

$(SYNTH_DIR)/trial/lanes_%/inputs.sha256: $(SYNTH_INPUTS) synth-always
	$(call write_stamp,$(SYNTH_INPUTS),$(shell gatesyn --version) NUM_LANES=$*)

$(SYNTH_DIR)/trial/lanes_%/oswego_zcp.v: $(SYNTH_DIR)/trial/lanes_%/inputs.sha256
	rm -f $@
	gatesyn tools/synth.tcl $(@D) $* $(RTL_SOURCES) > $(@D)/synth.log 2>&1 \
	  || { grep -A2 '^ERROR' $(@D)/synth.log; exit 1; }

synth-trial: $(SYNTH_TRIAL_LANES:%=$(SYNTH_DIR)/trial/lanes_%/oswego_zcp.v)
	@for lanes in $(SYNTH_TRIAL_LANES); do \
	  echo "NUM_LANES=$$lanes $$(tr '\n' ' ' < $(SYNTH_DIR)/trial/lanes_$$lanes/counts.txt)"; \
	done

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its working folder, so it runs in
# the real folder behind build/ with its inputs one folder below.
EQCHECK_RUN = $(realpath $(EQCHECK_DIR))
EQCHECK_REF_INPUTS := $(RTL_SOURCES) $(CELL_LIB) $(SRAM_LIBS)

$(EQCHECK_DIR)/ref.sha256: $(EQCHECK_REF_INPUTS) synth-always
	$(call write_stamp,$(EQCHECK_REF_INPUTS),$(shell gatesyn --version))

# The RTL drives scan_out with 0 until the chains are stitched, so it leaves the reference.
$(EQCHECK_DIR)/in/oswego_zcp_ref.v: $(EQCHECK_DIR)/ref.sha256
	@mkdir -p $(@D)
	gatesyn ref --top oswego_zcp --threads 4 --hierarchical --boxes-by-parameters \
	  --lib $(CELL_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(@D)/ref_findings.txt \
	  $(foreach module,$(SYNTH_BLACKBOXES),--blackbox $(module)) \
	  -o $@ $(RTL_SOURCES) > $(EQCHECK_DIR)/ref.log 2>&1

EQCHECK_INPUTS := $(SYNTH_DIR)/oswego_zcp.v $(EQCHECK_DIR)/in/oswego_zcp_ref.v tools/eqcheck_synth.yaml

$(EQCHECK_DIR)/inputs.sha256: $(EQCHECK_INPUTS) synth-always
	$(call write_stamp,$(EQCHECK_INPUTS),$(shell eqcheck --version))

# The netlist copy loses scan_out as the reference does, and the job sees copies of the
# libraries, hints and netlist below its folder.
$(EQCHECK_DIR)/passed: $(EQCHECK_DIR)/inputs.sha256
	rm -f $@
	rm -rf $(EQCHECK_DIR)/in/stages
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	cp $(CELL_LIB) $(SRAM_LIBS) $(EQCHECK_DIR)/in/
	sed -e '/^module oswego_zcp(/,/);/s/ scan_out,//' \
	  -e '/^module oswego_zcp(/,/^endmodule/s/^  output \[15:0\] scan_out;/  wire [15:0] scan_out;/' \
	  $(SYNTH_DIR)/oswego_zcp.v > $(EQCHECK_DIR)/in/oswego_zcp.v
	cp tools/eqcheck_synth.yaml $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_RUN) && { eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -3 eqcheck.log; exit 1; }; }
	touch $@

clean-synth:
	rm -rf $(SYNTH_DIR) $(EQCHECK_DIR)
