# Scan shift and four-state reset simulations

.PHONY: scan-netlist scan-flush scan-flush-bad xcheck xcheck-rtl xcheck-netlist xcheck-bad

SCAN_DIR = $(BUILD_DIR)/scan_sim
SCAN_LOGS ?= $(abspath $(FLOW_DIR))/logs/asap7/$(DESIGN)/base
CELL_MODELS = $(filter-out %/dff.v %/empty.v,$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v)))
SRAM_MODELS = tb/xcheck/fakeram_256x64.sv tb/xcheck/fakeram7_256x34.sv

# Take the routed netlist and the stitching log together, since the flow may rewrite them at any time
scan-netlist:
	@test -n "$(CELL_MODELS)" || { echo "scan: no cell models under $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	rm -rf $(SCAN_DIR)/source
	mkdir -p $(SCAN_DIR)/source/logs
	cp -p $(CHECK_RESULTS)/6_final.v $(SCAN_DIR)/source/
	cp -p $(SCAN_LOGS)/*.log $(SCAN_DIR)/source/logs/
	tclsh scripts/scan_netlist.tcl $(SCAN_DIR)/source/6_final.v $(SCAN_DIR)/source/logs $(SCAN_DIR)/netlist

# Shift a pattern through every chain of the routed netlist
scan-flush: scan-netlist
	$(call sim_options,$(SCAN_DIR)/scan_flush.f,$(CELL_MODELS) $(SRAM_MODELS) $(SCAN_DIR)/netlist/redstart_dpc.v \
	    tb/scan/redstart_dpc_scan_tb.sv,$(SCAN_DIR)/netlist)
	$(call RUN_SIM_NETLIST,$(SCAN_DIR)/scan_flush.f,redstart_dpc_scan_tb) > $(SCAN_DIR)/scan_flush.log 2>&1 || \
	    { grep "scan: chain" $(SCAN_DIR)/scan_flush.log; tail -5 $(SCAN_DIR)/scan_flush.log; exit 1; }
	@grep -E "^scan: (chain|[0-9]+ passed)" $(SCAN_DIR)/scan_flush.log
	@grep -q "^scan: [0-9]* passed, 0 failed" $(SCAN_DIR)/scan_flush.log

# The same simulation must fail on a netlist with four broken chains, each for its own reason
SCAN_BAD_EXPECTED = "chain 1 FAIL: carries chain 2's pattern" "chain 2 FAIL: carries chain 1's pattern" \
                    "chain 5 FAIL: polarity: (not )?inverted, expected" "chain 7 FAIL: no pattern at the output" \
                    "chain 9 FAIL: [0-9]+ flops, expected"
scan-flush-bad: scan-netlist
	tclsh scripts/scan_netlist.tcl $(SCAN_DIR)/source/6_final.v $(SCAN_DIR)/source/logs $(SCAN_DIR)/broken broken
	$(call sim_options,$(SCAN_DIR)/scan_flush_bad.f,$(CELL_MODELS) $(SRAM_MODELS) $(SCAN_DIR)/broken/redstart_dpc.v \
	    tb/scan/redstart_dpc_scan_tb.sv,$(SCAN_DIR)/broken)
	@if $(call RUN_SIM_NETLIST,$(SCAN_DIR)/scan_flush_bad.f,redstart_dpc_scan_tb) > $(SCAN_DIR)/scan_flush_bad.log 2>&1; then \
	    echo "scan-flush-bad: the simulation passed the broken netlist"; exit 1; fi
	@for expected in $(SCAN_BAD_EXPECTED); do \
	    grep -qE "scan: $$expected" $(SCAN_DIR)/scan_flush_bad.log || \
	    { echo "scan-flush-bad: no failure '$$expected'"; tail -20 $(SCAN_DIR)/scan_flush_bad.log; exit 1; }; \
	    echo "scan-flush-bad: failed as expected: $$expected"; \
	done
	@test "$$(grep -c "scan: chain [0-9]* FAIL" $(SCAN_DIR)/scan_flush_bad.log)" -eq 5 || \
	    { echo "scan-flush-bad: chains other than the broken five failed"; exit 1; }

# No control output unknown after both resets, on the RTL and on the routed netlist
xcheck: xcheck-rtl xcheck-netlist

XCHECK_TB = tb/xcheck/redstart_dpc_xcheck_tb.sv

xcheck-rtl:
	mkdir -p $(SCAN_DIR)
	$(call sim_options,$(SCAN_DIR)/xcheck_rtl.f,$(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) $(XCHECK_TB),$(RTL_INCLUDES))
	$(call RUN_SIM,$(SCAN_DIR)/xcheck_rtl.f,redstart_dpc_xcheck_tb) > $(SCAN_DIR)/xcheck_rtl.log 2>&1 || \
	    { tail -20 $(SCAN_DIR)/xcheck_rtl.log; exit 1; }
	@grep "^xcheck: " $(SCAN_DIR)/xcheck_rtl.log | grep -v "cycle [0-9]* of"
	@grep -q "^xcheck: [0-9]* passed, 0 failed" $(SCAN_DIR)/xcheck_rtl.log

xcheck-netlist: scan-netlist
	$(call sim_options,$(SCAN_DIR)/xcheck_netlist.f,$(CELL_MODELS) $(SRAM_MODELS) $(SCAN_DIR)/netlist/redstart_dpc.v \
	    $(XCHECK_TB),)
	$(call RUN_SIM_NETLIST,$(SCAN_DIR)/xcheck_netlist.f,redstart_dpc_xcheck_tb) > $(SCAN_DIR)/xcheck_netlist.log 2>&1 || \
	    { tail -20 $(SCAN_DIR)/xcheck_netlist.log; exit 1; }
	@grep "^xcheck: " $(SCAN_DIR)/xcheck_netlist.log | grep -v "cycle [0-9]* of"
	@grep -q "^xcheck: [0-9]* passed, 0 failed" $(SCAN_DIR)/xcheck_netlist.log

# The same simulation must fail on the RTL with the reset of the poison flag removed
XCHECK_BAD_FILE = $(filter %/dpc_fault_log.sv,$(RTL_FILES))
XCHECK_BAD_REGISTER = flt_poison_err
xcheck-bad:
	@test -n "$(XCHECK_BAD_FILE)" || { echo "xcheck-bad: no dpc_fault_log.sv among the RTL files"; exit 1; }
	tclsh scripts/drop_reset.tcl $(XCHECK_BAD_FILE) $(SCAN_DIR)/xcheck_bad/$(notdir $(XCHECK_BAD_FILE)) $(XCHECK_BAD_REGISTER)
	$(call sim_options,$(SCAN_DIR)/xcheck_bad.f,$(CELL_MODELS) $(SRAM_MODELS) \
	    $(patsubst $(XCHECK_BAD_FILE),$(SCAN_DIR)/xcheck_bad/$(notdir $(XCHECK_BAD_FILE)),$(RTL_FILES)) $(XCHECK_TB),$(RTL_INCLUDES))
	@if $(call RUN_SIM,$(SCAN_DIR)/xcheck_bad.f,redstart_dpc_xcheck_tb) > $(SCAN_DIR)/xcheck_bad.log 2>&1; then \
	    echo "xcheck-bad: the simulation passed the RTL without the reset of $(XCHECK_BAD_REGISTER)"; exit 1; fi
	@grep -q "xcheck: $(XCHECK_BAD_REGISTER) FAIL: unknown" $(SCAN_DIR)/xcheck_bad.log || \
	    { echo "xcheck-bad: no failure for $(XCHECK_BAD_REGISTER)"; tail -20 $(SCAN_DIR)/xcheck_bad.log; exit 1; }
	@echo "xcheck-bad: failed as expected: $(XCHECK_BAD_REGISTER) unknown after the resets"
