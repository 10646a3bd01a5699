# a speed grade or a release laid out anew is a drop-in for release 1.1, with the same outline
# and pins at both levels; the reference is release 1.3's layouts, whose own checks found them
# equal to release 1.1's
GRADE_TILE_VIEWS ?= $(BUILD)/cst_tile_1ghz/views
GRADE_CLUSTER_VIEWS ?= $(BUILD)/cst_cluster_1ghz/views
PIN_REFERENCE_TILE_LEF = $(BUILD)/cst_tile_spare/views/cst_tile.lef
PIN_REFERENCE_CLUSTER_LEF = $(BUILD)/cst_cluster_spare/views/cst_cluster.lef
PIN_PROBE_REFERENCE = $(PIN_REFERENCE_TILE_LEF)
PIN_PROBE_DIR = $(BUILD)/cst_tile_1ghz/checks/pin_probes
COMPARE_PINS = $(PYTHON) checks/compare_pins.py

.PHONY: grade-pins-tile grade-pins-cluster grade-pin-probes

# pins and outline
# the views are only read, so that a grade not yet built fails here and is not built
grade-pins-tile:
	$(COMPARE_PINS) $(PIN_REFERENCE_TILE_LEF) $(GRADE_TILE_VIEWS)/cst_tile.lef

grade-pins-cluster:
	$(COMPARE_PINS) $(PIN_REFERENCE_CLUSTER_LEF) $(GRADE_CLUSTER_VIEWS)/cst_cluster.lef

# bad inputs
# name, expected exit status, candidate LEF, and one or two texts that the output must hold
define pin_probe
{ $(COMPARE_PINS) $(PIN_PROBE_REFERENCE) $(3) > $(PIN_PROBE_DIR)/$(1).out 2>&1; status=$$?; held=1; \
  grep -q -F -e '$(4)' $(PIN_PROBE_DIR)/$(1).out || held=0; \
  $(if $(5),grep -q -F -e '$(5)' $(PIN_PROBE_DIR)/$(1).out || held=0;) \
  if [ $$status -eq $(2) ] && [ $$held -eq 1 ]; then \
    echo "probe $(1): exit $$status as expected, $$(tail -1 $(PIN_PROBE_DIR)/$(1).out)"; \
  else \
    echo "PROBE MISSED $(1): exit $$status, expected exit $(2) with '$(4)'$(if $(5), and '$(5)')"; \
    tail -5 $(PIN_PROBE_DIR)/$(1).out; \
    missed=1; \
  fi; }
endef

grade-pin-probes:
	@rm -rf $(PIN_PROBE_DIR)
	@mkdir -p $(PIN_PROBE_DIR)
	$(PYTHON) tests/cases/pins_moved.py $(PIN_PROBE_REFERENCE) $(PIN_PROBE_DIR)
	@missed=0; \
	$(call pin_probe,reference_itself,0,$(PIN_PROBE_REFERENCE),PINS PASS cst_tile); \
	$(call pin_probe,pin_moved_one_track,1,$(PIN_PROBE_DIR)/pin_moved_one_track.lef,e_res_valid: M4 RECT); \
	$(call pin_probe,pin_on_other_layer,1,$(PIN_PROBE_DIR)/pin_on_other_layer.lef,w_cfg_data[3]: M4 RECT); \
	$(call pin_probe,pins_swapped,1,$(PIN_PROBE_DIR)/pins_swapped.lef,e_step_valid: pin,w_step_valid: pin); \
	$(call pin_probe,pin_without_shape,2,$(PIN_PROBE_DIR)/pin_without_shape.lef,pin rst_n has no shape); \
	$(call pin_probe,truncated,2,$(PIN_PROBE_DIR)/truncated.lef,unexpected end of file); \
	$(call pin_probe,missing_file,2,$(PIN_PROBE_DIR)/no_such.lef,No such file); \
	if [ $$missed -ne 0 ]; then echo "pin probes: some were missed"; exit 1; fi; \
	echo "pin probes: the comparison passed on the reference and failed on each bad copy"
