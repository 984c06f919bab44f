# ROUTED NETLIST EQUIVALENCE
# eqcheck proves the routed netlist of the views stage equal to the RTL reference, with
# the scan enable held at 0 and the scan outputs taken off both sides. The layout's
# clock-tree, hold and scan cells have no counterpart in synthesis, so no hints are
# given.
EQR_DIR := $(BUILD)/eqcheck_routed
EQR_NETLIST ?= $(BUILD)/views/oswego_zcp.v

.PHONY: equivalence equivalence-routed

equivalence: equivalence-routed

equivalence-routed: $(EQCHECK_DIR)/in/oswego_zcp_ref.v $(EQR_NETLIST) $(SRAM_LIBS)
	rm -rf $(EQR_DIR)
	mkdir -p $(EQR_DIR)/in
	cp $(EQCHECK_DIR)/in/oswego_zcp_ref.v $(EQCHECK_DIR)/in/oswego_zcp_ref.v.boxes $(CELL_LIB) $(SRAM_LIBS) $(EQR_DIR)/in/
	$(PYTHON) scripts/drop_port.py --port scan_out --top oswego_zcp $(EQR_NETLIST) $(EQR_DIR)/in/oswego_zcp.v
	sed -e '/^hints:/d' -e 's/^budget_wall_s:.*/budget_wall_s: 5400/' tools/eqcheck_synth.yaml > $(EQR_DIR)/job.yaml
	cd "$$(realpath $(EQR_DIR))" && { eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }; }
	@echo "equivalence: the routed netlist equals the RTL"
