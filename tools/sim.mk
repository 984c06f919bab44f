# FOUR-STATE CHECK
# poppy simulates the RTL from unknown registers; no control output may stay unknown
# once every domain has left reset. The same check must refuse a top whose event
# valid comes from a register without reset.
POPPY ?= poppy
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_TB := tests/xcheck/zcp_xcheck_tb.sv
XCHECK_MODELS := tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  -v $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  -v $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
XCHECK_RTL := rtl/zcp_pkg.sv $(filter-out rtl/zcp_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: xcheck xcheck-fails

xcheck:
	@mkdir -p $(XCHECK_DIR)
	$(POPPY) sim +define+FUNCTIONAL +define+UNIT_DELAY= --top zcp_xcheck_tb $(XCHECK_TB) $(XCHECK_RTL) \
	  $(XCHECK_MODELS) > $(XCHECK_DIR)/xcheck.log 2>&1 || { tail -20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	@grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log || { tail -20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	@echo "xcheck: no control output unknown after reset"

xcheck-fails:
	@mkdir -p $(XCHECK_DIR)
	@if $(POPPY) sim --top zcp_xcheck_tb $(XCHECK_TB) tests/cases/xcheck_unreset_top.sv \
	  > $(XCHECK_DIR)/xcheck_fails.log 2>&1; then \
	  echo "xcheck passed a top with an unreset control output"; exit 1; fi
	@grep -q 'XCHECK FAIL' $(XCHECK_DIR)/xcheck_fails.log || { tail -20 $(XCHECK_DIR)/xcheck_fails.log; exit 1; }
	@echo "xcheck refused tests/cases/xcheck_unreset_top.sv as it should"
