# Hand-off views of the routed block

.PHONY: views check-views check-views-bad

VIEWS_FLOW ?= $(FLOW_DIR)
VIEWS_DIR ?= $(VIEWS_FLOW)/views
VIEWS_RESULTS = $(VIEWS_FLOW)/results/asap7/$(DESIGN)/base
VIEWS_DB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_SDC = $(VIEWS_DIR)/$(DESIGN).views.sdc
VIEWS_CORNERS = SS TT FF
VIEWS_LEF = $(VIEWS_DIR)/$(DESIGN).lef
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEWS_SHIFT_SDC = $(VIEWS_DIR)/$(DESIGN).views_shift.sdc
VIEWS_SHIFT_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_shift_$(corner).lib)

views: $(VIEWS_LEF) $(VIEWS_LIBERTY) $(VIEWS_SHIFT_LIBERTY)

# Functional constraints without the input drivers
# write_timing_model would count the driver into every arc of the model, and the chip gives the block's
# inputs drivers of its own.
$(VIEWS_SDC): constraints/$(DESIGN).func.sdc
	mkdir -p $(VIEWS_DIR)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	@if grep -q set_driving_cell $@; then echo "views: set_driving_cell is left in $@"; rm $@; exit 1; fi

# Shift-mode constraints without the input drivers, for the scan chains' timing at the chip
$(VIEWS_SHIFT_SDC): constraints/$(DESIGN).shift.sdc
	mkdir -p $(VIEWS_DIR)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	@if grep -q set_driving_cell $@; then echo "views: set_driving_cell is left in $@"; rm $@; exit 1; fi

# Abstract, in a session of its own
$(VIEWS_LEF): $(VIEWS_DB) flow/views.tcl | $(STACK_DONE)
	mkdir -p $(VIEWS_DIR)
	VIEWS_KIND=abstract VIEWS_DB=$< VIEWS_OUTPUT=$@ $(RUN_VIEWS) > $(VIEWS_DIR)/$(DESIGN)_lef.log 2>&1 || \
	    { tail -20 $(VIEWS_DIR)/$(DESIGN)_lef.log; exit 1; }
	@grep "^views:" $(VIEWS_DIR)/$(DESIGN)_lef.log

# Timing model of one corner, with only that corner's cells loaded
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DB) $(VIEWS_SDC) flow/views.tcl | $(STACK_DONE)
	VIEWS_KIND=model VIEWS_CORNER=$* VIEWS_DB=$< VIEWS_SDC=$(VIEWS_SDC) VIEWS_OUTPUT=$@ $(RUN_VIEWS) \
	    > $(VIEWS_DIR)/$(DESIGN)_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/$(DESIGN)_$*.log; exit 1; }
	@grep "^views:\|^worst slack" $(VIEWS_DIR)/$(DESIGN)_$*.log

# Shift-mode timing model of one corner, with only that corner's cells loaded
$(VIEWS_DIR)/$(DESIGN)_shift_%.lib: $(VIEWS_DB) $(VIEWS_SHIFT_SDC) flow/views.tcl | $(STACK_DONE)
	VIEWS_KIND=model VIEWS_MODE=shift VIEWS_CORNER=$* VIEWS_DB=$< VIEWS_SDC=$(VIEWS_SHIFT_SDC) VIEWS_OUTPUT=$@ \
	    $(RUN_VIEWS) > $(VIEWS_DIR)/$(DESIGN)_shift_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/$(DESIGN)_shift_$*.log; exit 1; }
	@grep "^views:\|^worst slack" $(VIEWS_DIR)/$(DESIGN)_shift_$*.log

# Views against the final DEF and netlist
# The DEF and netlist are arguments, not prerequisites, so that no layout stage is started from here.
VIEWS_CHECK = python3 scripts/check_views.py --design $(DESIGN) \
              --def $(VIEWS_RESULTS)/6_final.def --netlist $(VIEWS_RESULTS)/6_final.v --tech-lef $(STACK_DONE) \
              --clock core_clk cfg_clk --related 'axi_*=cfg_clk' cfg_rst_n=cfg_clk \
              --untimed scan_clk scan_en scan_mode --setup-only core_rst_n cfg_rst_n \
              --obstruct M1 M2 M3 M4 M5 M6 M7 --forbid M8 M9 V7 V8 V9
views_check = $(VIEWS_CHECK) --lef $(1) $(foreach corner,$(VIEWS_CORNERS),--liberty $(corner)=$(2)/$(DESIGN)_$(corner).lib)

# In shift mode scan_clk clocks every register through the clock muxes, and every port is timed against it
VIEWS_SHIFT_CHECK = python3 scripts/check_views.py --design $(DESIGN) --library $(DESIGN)_shift \
              --def $(VIEWS_RESULTS)/6_final.def --netlist $(VIEWS_RESULTS)/6_final.v --tech-lef $(STACK_DONE) \
              --clock scan_clk --untimed core_clk cfg_clk scan_en scan_mode \
              --obstruct M1 M2 M3 M4 M5 M6 M7 --forbid M8 M9 V7 V8 V9
views_shift_check = $(VIEWS_SHIFT_CHECK) --lef $(1) \
                    $(foreach corner,$(VIEWS_CORNERS),--liberty $(corner)=$(2)/$(DESIGN)_shift_$(corner).lib)

VIEWS_SHOW = req_valid flt_data_err axi_awvalid axi_rvalid
VIEWS_SHIFT_SHOW = scan_in[0] scan_out[0] req_valid
check-views: $(VIEWS_LEF) $(VIEWS_LIBERTY) $(VIEWS_SHIFT_LIBERTY)
	$(call views_check,$(VIEWS_LEF),$(VIEWS_DIR)) --show $(VIEWS_SHOW)
	$(call views_shift_check,$(VIEWS_LEF),$(VIEWS_DIR)) --show $(VIEWS_SHIFT_SHOW)

# Run the check on damaged views, which must fail with the given line: $(call views_must_fail,CASE,LINE,LEF,FOLDER)
views_must_fail = if $(call views_check,$(3),$(4)) > $(VIEWS_BAD)/$(1).log 2>&1; then \
                      tail -5 $(VIEWS_BAD)/$(1).log; echo "check-views-bad: the check passed the $(1) case"; exit 1; fi; \
                  grep -q -- "$(2)" $(VIEWS_BAD)/$(1).log || { tail -20 $(VIEWS_BAD)/$(1).log; \
                      echo "check-views-bad: no failure '$(2)' in the $(1) case"; exit 1; }; \
                  echo "check-views-bad: $(1) case failed as expected: $$(grep -m1 -- "$(2)" $(VIEWS_BAD)/$(1).log)"

views_shift_must_fail = if $(call views_shift_check,$(3),$(4)) > $(VIEWS_BAD)/$(1).log 2>&1; then \
                      tail -5 $(VIEWS_BAD)/$(1).log; echo "check-views-bad: the check passed the $(1) case"; exit 1; fi; \
                  grep -q -- "$(2)" $(VIEWS_BAD)/$(1).log || { tail -20 $(VIEWS_BAD)/$(1).log; \
                      echo "check-views-bad: no failure '$(2)' in the $(1) case"; exit 1; }; \
                  echo "check-views-bad: $(1) case failed as expected: $$(grep -m1 -- "$(2)" $(VIEWS_BAD)/$(1).log)"

# The check must fail on an abstract without one pin, on a fast model that is the slow one renamed, on an
# empty model, and on shift-mode models that are the functional ones renamed
VIEWS_BAD = $(VIEWS_DIR)/bad
VIEWS_BAD_PIN = flt_data_err
check-views-bad: $(VIEWS_LEF) $(VIEWS_LIBERTY) $(VIEWS_SHIFT_LIBERTY)
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)/pin $(VIEWS_BAD)/fast $(VIEWS_BAD)/empty $(VIEWS_BAD)/shift
	awk '$$1 == "PIN" && $$2 == "$(VIEWS_BAD_PIN)" {skip = 1} !skip {print} \
	     skip && $$1 == "END" && $$2 == "$(VIEWS_BAD_PIN)" {skip = 0}' $(VIEWS_LEF) > $(VIEWS_BAD)/pin/$(DESIGN).lef
	@test "$$(grep -c '^  PIN ' $(VIEWS_LEF))" -eq "$$(( $$(grep -c '^  PIN ' $(VIEWS_BAD)/pin/$(DESIGN).lef) + 1 ))" || \
	    { echo "check-views-bad: the abstract did not lose exactly one pin"; exit 1; }
	cp $(VIEWS_LIBERTY) $(VIEWS_BAD)/pin/
	cp $(VIEWS_LIBERTY) $(VIEWS_BAD)/fast/
	sed 's/^library ($(DESIGN)_SS)/library ($(DESIGN)_FF)/' $(VIEWS_DIR)/$(DESIGN)_SS.lib > $(VIEWS_BAD)/fast/$(DESIGN)_FF.lib
	@grep -q "^library ($(DESIGN)_FF)" $(VIEWS_BAD)/fast/$(DESIGN)_FF.lib || \
	    { echo "check-views-bad: the slow model was not renamed"; exit 1; }
	cp $(VIEWS_LIBERTY) $(VIEWS_BAD)/empty/
	: > $(VIEWS_BAD)/empty/$(DESIGN)_TT.lib
	@$(call views_must_fail,pin,FAIL: DEF pins missing from the LEF: $(VIEWS_BAD_PIN)$$,$(VIEWS_BAD)/pin/$(DESIGN).lef,$(VIEWS_BAD)/pin)
	@$(call views_must_fail,fast,FAIL: FF is not faster than SS,$(VIEWS_LEF),$(VIEWS_BAD)/fast)
	@$(call views_must_fail,empty,FAIL: .*_TT.lib is missing or empty,$(VIEWS_LEF),$(VIEWS_BAD)/empty)
	@for corner in $(VIEWS_CORNERS); do \
	    sed "s/^library ($(DESIGN)_$$corner)/library ($(DESIGN)_shift_$$corner)/" $(VIEWS_DIR)/$(DESIGN)_$$corner.lib \
	        > $(VIEWS_BAD)/shift/$(DESIGN)_shift_$$corner.lib; \
	    grep -q "^library ($(DESIGN)_shift_$$corner)" $(VIEWS_BAD)/shift/$(DESIGN)_shift_$$corner.lib || \
	        { echo "check-views-bad: the functional $$corner model was not renamed"; exit 1; }; \
	done
	@$(call views_shift_must_fail,shift,FAIL: SS: scan_clk is no clock pin,$(VIEWS_LEF),$(VIEWS_BAD)/shift)
