# Checks of the routed design

CHECK_DIR = $(BUILD_DIR)/checks
CHECK_RESULTS ?= $(RESULTS)
PYTHON_EXE ?= python3
PDK_ROOT ?= /opt/pdk
LAYER_MAP ?= $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap

.PHONY: check-gds-layers check-gds-layers-bad

# Run a check that must fail with a given line: $(call expect_failure,NAME,LOG,LINE,COMMAND)
expect_failure = if $(4) > $(2) 2>&1; then cat $(2); echo "$(1): the check passed"; exit 1; fi; \
                 grep -q -- "$(3)" $(2) || { tail -20 $(2); echo "$(1): no failure for '$(3)'"; exit 1; }; \
                 echo "$(1): failed as expected: $$(grep -m1 -- "$(3)" $(2))"

# No shape on M8, M9 or their vias
check-gds-layers:
	$(PYTHON_EXE) scripts/check_gds_layers.py --layer-map $(LAYER_MAP) $(CHECK_RESULTS)/6_final.gds

# The layer check must reject one M8 shape, a layer map without V9 and a map that cannot be read
GDS_BAD = $(CHECK_DIR)/gds_bad
check-gds-layers-bad:
	rm -rf $(GDS_BAD)
	mkdir -p $(GDS_BAD)
	$(PYTHON_EXE) scripts/check_gds_layers.py --layer-map $(LAYER_MAP) --add-shape M8 $(GDS_BAD)/m8.gds \
	    $(CHECK_RESULTS)/6_final.gds
	grep -v "^V9[[:space:]]" $(LAYER_MAP) > $(GDS_BAD)/without_v9.layermap
	@$(call expect_failure,check-gds-layers-bad,$(GDS_BAD)/m8.log,FAIL: M8 holds,\
	    $(PYTHON_EXE) scripts/check_gds_layers.py --layer-map $(LAYER_MAP) $(GDS_BAD)/m8.gds)
	@$(call expect_failure,check-gds-layers-bad,$(GDS_BAD)/without_v9.log,FAIL: V9 is missing,\
	    $(PYTHON_EXE) scripts/check_gds_layers.py --layer-map $(GDS_BAD)/without_v9.layermap $(CHECK_RESULTS)/6_final.gds)
	@$(call expect_failure,check-gds-layers-bad,$(GDS_BAD)/no_map.log,FAIL: cannot read the layer map,\
	    $(PYTHON_EXE) scripts/check_gds_layers.py --layer-map $(GDS_BAD)/missing.layermap $(CHECK_RESULTS)/6_final.gds)
