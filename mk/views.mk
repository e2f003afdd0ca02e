# Hand-off views of the routed block

.PHONY: views handoff check-views check-views-bad

VIEWS_FLOW ?= $(ECO_FLOW)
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

# Hand-off folder
# Every view beside the GDS, netlist, parasitics and constraints, with a manifest.
HANDOFF_DIR ?= $(VIEWS_FLOW)/handoff
HANDOFF_GDS = $(HANDOFF_DIR)/$(DESIGN).gds
HANDOFF_LEF = $(HANDOFF_DIR)/$(DESIGN).lef
HANDOFF_LIBERTY = $(addprefix $(HANDOFF_DIR)/,$(notdir $(VIEWS_LIBERTY)))
HANDOFF_SHIFT_LIBERTY = $(addprefix $(HANDOFF_DIR)/,$(notdir $(VIEWS_SHIFT_LIBERTY)))
HANDOFF_NETLIST = $(HANDOFF_DIR)/$(DESIGN).v
HANDOFF_EXTRACTION = slow fast
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_EXTRACTION),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef)
HANDOFF_MODES = func shift
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN).$(mode).sdc)
HANDOFF_FILES = $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBERTY) $(HANDOFF_SHIFT_LIBERTY) $(HANDOFF_NETLIST) \
                $(HANDOFF_SPEF) $(HANDOFF_SDC)
HANDOFF_MANIFEST = $(HANDOFF_DIR)/manifest.json

handoff: $(HANDOFF_MANIFEST)

# Layout results as the flow wrote them
# They are named by the relative path of the flow folder, which no layout rule matches, so that no stage is
# rebuilt from here.
$(HANDOFF_GDS): $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_NETLIST): $(VIEWS_RESULTS)/6_final.v
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Abstract and timing models
$(HANDOFF_DIR)/%.lef: $(VIEWS_DIR)/%.lef
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/%.lib: $(VIEWS_DIR)/%.lib
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Plain constraints of each mode
# An OpenROAD session sources the mode's SDC as sign-off does, once at FF to measure the clock pins and
# once at SS to measure them and write the file, in which the sign-off procedures' results stand as plain
# numbers and pins. The layout tool is not used, because its clock arrivals differ from the sign-off
# timer's (tools/README.rst).
VIEWS_SDC_EXE ?= openroad
RUN_VIEWS_SDC = STACK_DIR=$(abspath $(STACK_DIR)) VIEWS_DESIGN=$(DESIGN) NUM_CORES=$(VIEWS_THREADS) \
                $(VIEWS_SDC_EXE) -no_splash -no_init -threads $(VIEWS_THREADS) -exit flow/views_sdc.tcl
VIEWS_DEF = $(VIEWS_RESULTS)/6_final.def
views_sdc = VIEWS_MODE=$(1) VIEWS_MODE_SDC=constraints/$(DESIGN).$(1).sdc VIEWS_DEF=$(VIEWS_DEF) $(RUN_VIEWS_SDC)

$(VIEWS_DIR)/$(DESIGN).%.FF.arrivals: $(VIEWS_DEF) $(HANDOFF_DIR)/$(DESIGN)_fast.spef constraints/$(DESIGN).%.sdc \
                                      flow/views_sdc.tcl | $(STACK_DONE)
	mkdir -p $(VIEWS_DIR)
	VIEWS_CORNER=FF VIEWS_SPEF=$(HANDOFF_DIR)/$(DESIGN)_fast.spef VIEWS_ARRIVALS=$@ $(call views_sdc,$*) \
	    > $(VIEWS_DIR)/$(DESIGN)_$*_sdc_FF.log 2>&1 || { tail -20 $(VIEWS_DIR)/$(DESIGN)_$*_sdc_FF.log; exit 1; }
	@grep "^views_sdc:" $(VIEWS_DIR)/$(DESIGN)_$*_sdc_FF.log

$(VIEWS_DIR)/$(DESIGN).%.plain.sdc: $(VIEWS_DEF) $(HANDOFF_DIR)/$(DESIGN)_slow.spef constraints/$(DESIGN).%.sdc \
                                    flow/views_sdc.tcl $(VIEWS_DIR)/$(DESIGN).%.FF.arrivals | $(STACK_DONE)
	VIEWS_CORNER=SS VIEWS_SPEF=$(HANDOFF_DIR)/$(DESIGN)_slow.spef VIEWS_ARRIVALS=$(VIEWS_DIR)/$(DESIGN).$*.SS.arrivals \
	    VIEWS_OTHER_ARRIVALS=$(VIEWS_DIR)/$(DESIGN).$*.FF.arrivals VIEWS_OUTPUT=$@ $(call views_sdc,$*) \
	    > $(VIEWS_DIR)/$(DESIGN)_$*_sdc_SS.log 2>&1 || { tail -20 $(VIEWS_DIR)/$(DESIGN)_$*_sdc_SS.log; exit 1; }
	@grep "^views_sdc:" $(VIEWS_DIR)/$(DESIGN)_$*_sdc_SS.log

$(HANDOFF_DIR)/$(DESIGN).%.sdc: $(VIEWS_DIR)/$(DESIGN).%.plain.sdc
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Keep the measurements and the written files, which make would otherwise remove as intermediate
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(VIEWS_DIR)/$(DESIGN).$(mode).FF.arrivals $(VIEWS_DIR)/$(DESIGN).$(mode).plain.sdc)

# Parasitics of one extraction corner, in an OpenROAD session of its own
# The layout tool's own extraction gives 13% more wire capacitance than sign-off's (runs/correlation.rst), so
# OpenRCX extracts the final DEF here with sign-off's rules.
SPEF_EXTRACT_EXE ?= openroad
RUN_VIEWS_SPEF = STACK_DIR=$(abspath $(STACK_DIR)) \
                 $(SPEF_EXTRACT_EXE) -no_splash -no_init -threads $(VIEWS_THREADS) -exit flow/views_spef.tcl
$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(VIEWS_RESULTS)/6_final.def flow/views_spef.tcl | $(STACK_DONE)
	mkdir -p $(HANDOFF_DIR) $(VIEWS_DIR)
	SPEF_CORNER=$* SPEF_DEF=$< SPEF_OUTPUT=$@ $(RUN_VIEWS_SPEF) > $(VIEWS_DIR)/$(DESIGN)_$*_spef.log 2>&1 || \
	    { tail -20 $(VIEWS_DIR)/$(DESIGN)_$*_spef.log; exit 1; }
	@grep "^views_spef: wrote\|RCX-0045" $(VIEWS_DIR)/$(DESIGN)_$*_spef.log

# Sizes, checksums, commands and commit of every file
$(HANDOFF_MANIFEST): $(HANDOFF_FILES) scripts/write_manifest.py
	python3 scripts/write_manifest.py --design $(DESIGN) --flow $(VIEWS_FLOW) --make "make $(MAKEOVERRIDES)" \
	    --source $(HANDOFF_GDS)=$(VIEWS_RESULTS)/6_final.gds --source $(HANDOFF_NETLIST)=$(VIEWS_RESULTS)/6_final.v \
	    $(foreach file,$(HANDOFF_LEF) $(HANDOFF_LIBERTY) $(HANDOFF_SHIFT_LIBERTY),--source $(file)=$(VIEWS_DIR)/$(notdir $(file))) \
	    $(foreach mode,$(HANDOFF_MODES),--source $(HANDOFF_DIR)/$(DESIGN).$(mode).sdc=$(VIEWS_DIR)/$(DESIGN).$(mode).plain.sdc) \
	    --output $@ $(HANDOFF_FILES)

# Views against the final DEF and netlist
# The DEF is an argument, not a prerequisite, so that no layout stage is started from here.
VIEWS_CHECK = python3 scripts/check_views.py --design $(DESIGN) \
              --def $(VIEWS_RESULTS)/6_final.def --tech-lef $(STACK_DONE) \
              --clock core_clk cfg_clk --related 'axi_*=cfg_clk' cfg_rst_n=cfg_clk \
              --untimed scan_clk scan_en scan_mode --setup-only core_rst_n cfg_rst_n \
              --obstruct M1 M2 M3 M4 M5 M6 M7 --forbid M8 M9 V7 V8 V9
views_check = $(VIEWS_CHECK) --lef $(1) --netlist $(or $(3),$(HANDOFF_NETLIST)) \
              $(foreach corner,$(VIEWS_CORNERS),--liberty $(corner)=$(2)/$(DESIGN)_$(corner).lib)

# In shift mode scan_clk clocks every register through the clock muxes, and every port is timed against it
VIEWS_SHIFT_CHECK = python3 scripts/check_views.py --design $(DESIGN) --library $(DESIGN)_shift \
              --def $(VIEWS_RESULTS)/6_final.def --netlist $(HANDOFF_NETLIST) --tech-lef $(STACK_DONE) \
              --clock scan_clk --untimed core_clk cfg_clk scan_en scan_mode \
              --obstruct M1 M2 M3 M4 M5 M6 M7 --forbid M8 M9 V7 V8 V9
views_shift_check = $(VIEWS_SHIFT_CHECK) --lef $(1) \
                    $(foreach corner,$(VIEWS_CORNERS),--liberty $(corner)=$(2)/$(DESIGN)_shift_$(corner).lib)

# A D_NET for every net with wires in the final DEF
SPEF_CHECK = python3 scripts/check_spef.py --design $(DESIGN) --def $(VIEWS_RESULTS)/6_final.def

# One mode's constraints on the netlist, with no object missing: $(call sdc_check,NETLIST,SDC,LOG)
sdc_check = CHECK_NETLIST=$(1) CHECK_SDC=$(2) $(RUN_CHECK_SDC) > $(3) 2>&1; status=$$?; \
            grep "^check_sdc:" $(3) || tail -20 $(3); test $$status = 0

# No shape above M7 in the GDS
GDS_CHECK = $(PYTHON_EXE) scripts/check_gds_layers.py --layer-map $(LAYER_MAP)

# Worst slack of every port at SS and FF, in a session of its own: $(call port_slack,KIND,CORNER,SDC,OUTPUT)
# The signoff kind sources a mode's SDC in OpenROAD as sign-off does, the plain kind reads a plain SDC
# in OpenSTA with the netlist, SPEF and cells alone.
PORT_SLACK_DIR = $(VIEWS_DIR)/port_slack
PORT_SLACK_CORNERS = SS FF
PORT_SLACK_TOLERANCE = 1
PORT_SLACK_SIGNOFF_EXE ?= openroad
PORT_SLACK_PLAIN_EXE ?= sta
port_slack_spef = $(HANDOFF_DIR)/$(DESIGN)_$(if $(filter FF,$(1)),fast,slow).spef
port_slack = STACK_DIR=$(abspath $(STACK_DIR)) SLACK_DESIGN=$(DESIGN) NUM_CORES=$(VIEWS_THREADS) SLACK_KIND=$(1) \
             SLACK_CORNER=$(2) SLACK_NETLIST=$(HANDOFF_NETLIST) SLACK_SPEF=$(call port_slack_spef,$(2)) SLACK_SDC=$(3) \
             SLACK_OUTPUT=$(4) $(if $(filter plain,$(1)),$(PORT_SLACK_PLAIN_EXE),$(PORT_SLACK_SIGNOFF_EXE)) \
             -no_splash -no_init -threads $(VIEWS_THREADS) -exit scripts/port_slack.tcl
PORT_SLACK_CHECK = python3 scripts/compare_port_slack.py --tolerance $(PORT_SLACK_TOLERANCE)
PORT_SLACK_PAIRS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(PORT_SLACK_CORNERS),\
                   $(mode)/$(corner)=$(PORT_SLACK_DIR)/$(mode)_$(corner)_signoff.tsv,$(PORT_SLACK_DIR)/$(mode)_$(corner)_plain.tsv))
PORT_SLACK_REPORTS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(PORT_SLACK_CORNERS),\
                     $(foreach kind,signoff plain,$(PORT_SLACK_DIR)/$(mode)_$(corner)_$(kind).tsv)))

# $(call port_slack_rules,MODE,CORNER)
define port_slack_rules
$(PORT_SLACK_DIR)/$(1)_$(2)_signoff.tsv: $(HANDOFF_NETLIST) $(call port_slack_spef,$(2)) constraints/$(DESIGN).$(1).sdc \
                                         scripts/port_slack.tcl | $(STACK_DONE)
	mkdir -p $(PORT_SLACK_DIR)
	$(call port_slack,signoff,$(2),constraints/$(DESIGN).$(1).sdc,$$@) > $$(basename $$@).log 2>&1 || \
	    { tail -20 $$(basename $$@).log; exit 1; }
	@grep "^port_slack:" $$(basename $$@).log

$(PORT_SLACK_DIR)/$(1)_$(2)_plain.tsv: $(HANDOFF_NETLIST) $(call port_slack_spef,$(2)) $(HANDOFF_DIR)/$(DESIGN).$(1).sdc \
                                       scripts/port_slack.tcl | $(STACK_DONE)
	mkdir -p $(PORT_SLACK_DIR)
	$(call port_slack,plain,$(2),$(HANDOFF_DIR)/$(DESIGN).$(1).sdc,$$@) > $$(basename $$@).log 2>&1 || \
	    { tail -20 $$(basename $$@).log; exit 1; }
	@grep "^port_slack:" $$(basename $$@).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(PORT_SLACK_CORNERS),$(eval $(call port_slack_rules,$(mode),$(corner)))))

VIEWS_SHOW = req_valid flt_data_err axi_awvalid axi_rvalid
VIEWS_SHIFT_SHOW = scan_in[0] scan_out[0] req_valid
check-views: $(HANDOFF_FILES) $(PORT_SLACK_REPORTS)
	$(call views_check,$(HANDOFF_LEF),$(HANDOFF_DIR)) --show $(VIEWS_SHOW)
	$(call views_shift_check,$(HANDOFF_LEF),$(HANDOFF_DIR)) --show $(VIEWS_SHIFT_SHOW)
	$(SPEF_CHECK) $(HANDOFF_SPEF)
	@test -n "$(RUN_CHECK_SDC)" || { echo "check-views: the tool set-up gives no RUN_CHECK_SDC"; exit 1; }
	@for mode in $(HANDOFF_MODES); do \
	    echo "check-views: $$mode constraints on $(HANDOFF_NETLIST)"; \
	    $(call sdc_check,$(HANDOFF_NETLIST),$(HANDOFF_DIR)/$(DESIGN).$$mode.sdc,$(VIEWS_DIR)/check_sdc_$$mode.log) || exit 1; \
	done
	$(PORT_SLACK_CHECK) $(PORT_SLACK_PAIRS)
	$(GDS_CHECK) $(HANDOFF_GDS)

# Run a check on a damaged copy, which must fail with the given line: $(call views_bad_case,CASE,LINE,COMMAND)
views_bad_case = if $(3) > $(VIEWS_BAD)/$(1).log 2>&1; then \
                     tail -5 $(VIEWS_BAD)/$(1).log; echo "check-views-bad: the check passed the $(1) case"; exit 1; fi; \
                 grep -q -- "$(2)" $(VIEWS_BAD)/$(1).log || { tail -20 $(VIEWS_BAD)/$(1).log; \
                     echo "check-views-bad: no failure '$(2)' in the $(1) case"; exit 1; }; \
                 echo "check-views-bad: $(1) case failed as expected: $$(grep -m1 -- "$(2)" $(VIEWS_BAD)/$(1).log)"

# $(call views_must_fail,CASE,LINE,LEF,FOLDER[,NETLIST]) and $(call views_shift_must_fail,CASE,LINE,LEF,FOLDER)
views_must_fail = $(call views_bad_case,$(1),$(2),$(call views_check,$(3),$(4),$(5)))
views_shift_must_fail = $(call views_bad_case,$(1),$(2),$(call views_shift_check,$(3),$(4)))

# The check must fail on an abstract without one pin, on a fast model that is the slow one renamed, on an
# empty model, on shift-mode models that are the functional ones renamed, on a netlist with one port renamed,
# on a SPEF without the D_NET of one net, on constraints that name a missing port, on plain constraints with
# one port's delay changed or with a sign-off procedure left in, and on a GDS with a shape on M8
VIEWS_BAD = $(VIEWS_DIR)/bad
comma = ,
VIEWS_BAD_PIN = flt_data_err
VIEWS_BAD_PORT = core_rst_n
check-views-bad: $(HANDOFF_FILES) $(PORT_SLACK_DIR)/func_SS_signoff.tsv
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)/pin $(VIEWS_BAD)/fast $(VIEWS_BAD)/empty $(VIEWS_BAD)/shift
	awk '$$1 == "PIN" && $$2 == "$(VIEWS_BAD_PIN)" {skip = 1} !skip {print} \
	     skip && $$1 == "END" && $$2 == "$(VIEWS_BAD_PIN)" {skip = 0}' $(HANDOFF_LEF) > $(VIEWS_BAD)/pin/$(DESIGN).lef
	@test "$$(grep -c '^  PIN ' $(HANDOFF_LEF))" -eq "$$(( $$(grep -c '^  PIN ' $(VIEWS_BAD)/pin/$(DESIGN).lef) + 1 ))" || \
	    { echo "check-views-bad: the abstract did not lose exactly one pin"; exit 1; }
	cp $(HANDOFF_LIBERTY) $(VIEWS_BAD)/pin/
	cp $(HANDOFF_LIBERTY) $(VIEWS_BAD)/fast/
	sed 's/^library ($(DESIGN)_SS)/library ($(DESIGN)_FF)/' $(HANDOFF_DIR)/$(DESIGN)_SS.lib > $(VIEWS_BAD)/fast/$(DESIGN)_FF.lib
	@grep -q "^library ($(DESIGN)_FF)" $(VIEWS_BAD)/fast/$(DESIGN)_FF.lib || \
	    { echo "check-views-bad: the slow model was not renamed"; exit 1; }
	cp $(HANDOFF_LIBERTY) $(VIEWS_BAD)/empty/
	: > $(VIEWS_BAD)/empty/$(DESIGN)_TT.lib
	@$(call views_must_fail,pin,FAIL: DEF pins missing from the LEF: $(VIEWS_BAD_PIN)$$,$(VIEWS_BAD)/pin/$(DESIGN).lef,$(VIEWS_BAD)/pin)
	@$(call views_must_fail,fast,FAIL: FF is not faster than SS,$(HANDOFF_LEF),$(VIEWS_BAD)/fast)
	@$(call views_must_fail,empty,FAIL: .*_TT.lib is missing or empty,$(HANDOFF_LEF),$(VIEWS_BAD)/empty)
	@for corner in $(VIEWS_CORNERS); do \
	    sed "s/^library ($(DESIGN)_$$corner)/library ($(DESIGN)_shift_$$corner)/" $(HANDOFF_DIR)/$(DESIGN)_$$corner.lib \
	        > $(VIEWS_BAD)/shift/$(DESIGN)_shift_$$corner.lib; \
	    grep -q "^library ($(DESIGN)_shift_$$corner)" $(VIEWS_BAD)/shift/$(DESIGN)_shift_$$corner.lib || \
	        { echo "check-views-bad: the functional $$corner model was not renamed"; exit 1; }; \
	done
	@$(call views_shift_must_fail,shift,FAIL: SS: scan_clk is no clock pin,$(HANDOFF_LEF),$(VIEWS_BAD)/shift)

# Rename one port of the netlist
	mkdir -p $(VIEWS_BAD)/port
	sed 's/\<$(VIEWS_BAD_PIN)\>/$(VIEWS_BAD_PIN)_renamed/g' $(HANDOFF_NETLIST) > $(VIEWS_BAD)/port/$(DESIGN).v
	@grep -q "^ *output $(VIEWS_BAD_PIN)_renamed;" $(VIEWS_BAD)/port/$(DESIGN).v || \
	    { echo "check-views-bad: the port $(VIEWS_BAD_PIN) was not renamed"; exit 1; }
	@$(call views_must_fail,port,FAIL: ports of the netlist and the LEF differ: $(VIEWS_BAD_PIN),\
	    $(HANDOFF_LEF),$(HANDOFF_DIR),$(VIEWS_BAD)/port/$(DESIGN).v)

# Remove the D_NET of one net from the slow SPEF
	mkdir -p $(VIEWS_BAD)/dnet
	awk -v net=$(VIEWS_BAD_PIN) '!code && $$1 ~ /^\*[0-9]+$$/ && $$2 == net {code = $$1} \
	     $$1 == "*D_NET" && (($$2 == code && code != "") || $$2 == net) {skip = 1} !skip {print} \
	     skip && $$1 == "*END" {skip = 0}' $(firstword $(HANDOFF_SPEF)) > $(VIEWS_BAD)/dnet/$(DESIGN)_slow.spef
	@test "$$(grep -c '^\*D_NET' $(firstword $(HANDOFF_SPEF)))" -eq "$$(( $$(grep -c '^\*D_NET' $(VIEWS_BAD)/dnet/$(DESIGN)_slow.spef) + 1 ))" || \
	    { echo "check-views-bad: the SPEF did not lose exactly one D_NET"; exit 1; }
	@$(call views_bad_case,dnet,FAIL: .*routed nets without a D_NET: $(VIEWS_BAD_PIN)$$,\
	    $(SPEF_CHECK) $(VIEWS_BAD)/dnet/$(DESIGN)_slow.spef)

# Name a missing port in the functional constraints
	mkdir -p $(VIEWS_BAD)/sdc
	sed 's/\<$(VIEWS_BAD_PORT)\>/$(VIEWS_BAD_PORT)_missing/g' $(HANDOFF_DIR)/$(DESIGN).func.sdc > $(VIEWS_BAD)/sdc/$(DESIGN).func.sdc
	@grep -q "get_ports {$(VIEWS_BAD_PORT)_missing}" $(VIEWS_BAD)/sdc/$(DESIGN).func.sdc || \
	    { echo "check-views-bad: the constraints name no missing port"; exit 1; }
	@$(call views_bad_case,sdc,FAIL: get_ports $(VIEWS_BAD_PORT)_missing found nothing,\
	    CHECK_NETLIST=$(HANDOFF_NETLIST) CHECK_SDC=$(VIEWS_BAD)/sdc/$(DESIGN).func.sdc $(RUN_CHECK_SDC))

# Raise the output delay of one port by 10 ps in the plain functional constraints
# A later delay of the same clock replaces the earlier one for that port alone.
	mkdir -p $(VIEWS_BAD)/delay
	awk -v port=$(VIEWS_BAD_PIN) '{print} $$1 == "set_output_delay" && / -max / && index($$0, "{" port) && line == "" {line = $$0} \
	     END {if (line == "") exit 1; count = split(line, words, " "); \
	          for (at = 1; at < count; at++) if (words[at] == "-max") words[at + 1] += 10; \
	          text = words[1]; for (at = 2; at <= count; at++) text = text " " words[at]; \
	          sub(/\[get_ports \{[^}]*\}\]$$/, "[get_ports {" port "}]", text); print text}' \
	    $(HANDOFF_DIR)/$(DESIGN).func.sdc > $(VIEWS_BAD)/delay/$(DESIGN).func.sdc || \
	    { echo "check-views-bad: no output delay of $(VIEWS_BAD_PIN) to raise"; exit 1; }
	@tail -1 $(VIEWS_BAD)/delay/$(DESIGN).func.sdc | grep -q "^set_output_delay .* \[get_ports {$(VIEWS_BAD_PIN)}\]$$" || \
	    { echo "check-views-bad: the raised delay names more than $(VIEWS_BAD_PIN)"; exit 1; }
	@$(call views_bad_case,delay,FAIL: func/SS: setup slack differs from sign-off's by more than $(PORT_SLACK_TOLERANCE) ps at 1 port: $(VIEWS_BAD_PIN) ,\
	    { $(call port_slack,plain,SS,$(VIEWS_BAD)/delay/$(DESIGN).func.sdc,$(VIEWS_BAD)/delay/func_SS_plain.tsv) && \
	      $(PORT_SLACK_CHECK) func/SS=$(PORT_SLACK_DIR)/func_SS_signoff.tsv$(comma)$(VIEWS_BAD)/delay/func_SS_plain.tsv; })

# Call a sign-off procedure from the plain functional constraints
	mkdir -p $(VIEWS_BAD)/procedure
	cp $(HANDOFF_DIR)/$(DESIGN).func.sdc $(VIEWS_BAD)/procedure/$(DESIGN).func.sdc
	echo 'set_output_delay {*}[at_mean_arrival core_clk] -max 390 [get_ports {$(VIEWS_BAD_PIN)}]' >> $(VIEWS_BAD)/procedure/$(DESIGN).func.sdc
	@$(call views_bad_case,procedure,FAIL: .* is no plain constraint (invalid command name \"at_mean_arrival\"),\
	    $(call port_slack,plain,SS,$(VIEWS_BAD)/procedure/$(DESIGN).func.sdc,$(VIEWS_BAD)/procedure/func_SS_plain.tsv))

# Add one shape on M8 to a copy of the GDS
	mkdir -p $(VIEWS_BAD)/gds
	$(GDS_CHECK) --add-shape M8 $(VIEWS_BAD)/gds/$(DESIGN).gds $(HANDOFF_GDS)
	@$(call views_bad_case,gds,FAIL: M8 holds,$(GDS_CHECK) $(VIEWS_BAD)/gds/$(DESIGN).gds)
