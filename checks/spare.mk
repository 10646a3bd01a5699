PYTHON ?= python3

# release 1.3's layouts with spare cells
SPARE_TILE ?= build/cst_tile_spare
SPARE_CLUSTER ?= build/cst_cluster_spare
SPARE_TILE_LEF ?= $(SPARE_TILE)/views/cst_tile.lef

SPARE_TILE_CHECK = $(PYTHON) scripts/check_floorplan.py --over flow/tile/settings_spare.tcl
SPARE_CLUSTER_CHECK = $(PYTHON) scripts/check_floorplan.py --level cluster --over flow/cluster/settings_spare.tcl

.PHONY: spare-tile-check-floorplan spare-tile-check-routed spare-cluster-check-floorplan spare-cluster-check-routed \
        spare-map-tile spare-map-cluster spare-check-probes

# floorplan, scan and spare items
# the layouts are only read, so that a level not yet built fails here and is not built
spare-tile-check-floorplan:
	$(SPARE_TILE_CHECK) $(SPARE_TILE)/6_place.def

spare-tile-check-routed:
	$(SPARE_TILE_CHECK) --eco $(SPARE_TILE)/6_place.def $(SPARE_TILE)/11_eco.def

spare-cluster-check-floorplan:
	$(SPARE_CLUSTER_CHECK) --tile-lef $(SPARE_TILE_LEF) $(SPARE_CLUSTER)/3_place.def

spare-cluster-check-routed:
	$(SPARE_CLUSTER_CHECK) --tile-lef $(SPARE_TILE_LEF) --eco $(SPARE_CLUSTER)/3_place.def $(SPARE_CLUSTER)/8_eco.def

# spare maps of the final layouts
spare-map-tile:
	$(PYTHON) scripts/spare_map.py --over flow/tile/settings_spare.tcl $(SPARE_TILE)/11_eco.def $(SPARE_TILE)/spare_map.csv

spare-map-cluster:
	$(PYTHON) scripts/spare_map.py --level cluster --over flow/cluster/settings_spare.tcl \
	    $(SPARE_CLUSTER)/8_eco.def $(SPARE_CLUSTER)/spare_map.csv

# bad inputs
# release 1.1's layouts hold no spare cell, so the spare items must fail on them while every
# other item passes. Each bad copy of the spare tile must fail for its own reason
SPARE_PROBE_DIR ?= build/spare_probes
SPARE_RELEASE_TILE ?= build/cst_tile
SPARE_RELEASE_ECO_TILE ?= build/eco1/tile
SPARE_RELEASE_CLUSTER ?= build/cst_cluster
SPARE_RELEASE_ECO_CLUSTER ?= build/eco1/cluster
SPARE_RELEASE_TILE_LEF ?= $(SPARE_RELEASE_TILE)/views/cst_tile.lef

# name and command of a check that must fail on spare items only
define spare_release_probe
{ ( $(2) ) > $(SPARE_PROBE_DIR)/$(1).out 2>&1; status=$$?; \
  spare=$$(grep -c '^FAIL: spare' $(SPARE_PROBE_DIR)/$(1).out); \
  other=$$(grep '^FAIL:' $(SPARE_PROBE_DIR)/$(1).out | grep -v -c '^FAIL: spare'); \
  passed=$$(grep -c '^ok:' $(SPARE_PROBE_DIR)/$(1).out); \
  if [ $$status -eq 1 ] && [ $$spare -gt 0 ] && [ $$other -eq 0 ] && [ $$passed -gt 0 ]; then \
    echo "probe $(1): failed as expected on $$spare spare items alone, $$passed other items ok"; \
  else \
    echo "PROBE MISSED $(1): exit $$status, $$spare spare and $$other other failures, expected spare ones only"; \
    tail -5 $(SPARE_PROBE_DIR)/$(1).out; \
    missed=1; \
  fi; }
endef

# name, one or two texts that the failing output must hold
define spare_probe
{ $(SPARE_TILE_CHECK) $(SPARE_PROBE_DIR)/$(1).def > $(SPARE_PROBE_DIR)/$(1).out 2>&1; status=$$?; held=1; \
  grep -q -F -e '$(2)' $(SPARE_PROBE_DIR)/$(1).out || held=0; \
  $(if $(3),grep -q -F -e '$(3)' $(SPARE_PROBE_DIR)/$(1).out || held=0;) \
  if [ $$status -eq 1 ] && [ $$held -eq 1 ]; then \
    echo "probe $(1): failed as expected, $$(grep -m1 -F -e '$(2)' $(SPARE_PROBE_DIR)/$(1).out)"; \
  else \
    echo "PROBE MISSED $(1): exit $$status, expected exit 1 with '$(2)'$(if $(3), and '$(3)')"; \
    tail -5 $(SPARE_PROBE_DIR)/$(1).out; \
    missed=1; \
  fi; }
endef

spare-check-probes:
	@rm -rf $(SPARE_PROBE_DIR)
	@mkdir -p $(SPARE_PROBE_DIR)
	$(PYTHON) tests/cases/spare_bad_layouts.py $(SPARE_TILE)/6_place.def $(SPARE_PROBE_DIR)
	@missed=0; \
	$(call spare_release_probe,release_tile,$(SPARE_TILE_CHECK) --eco $(SPARE_RELEASE_TILE)/6_place.def \
	    $(SPARE_RELEASE_ECO_TILE)/11_eco.def); \
	$(call spare_release_probe,release_cluster,$(SPARE_CLUSTER_CHECK) --tile-lef $(SPARE_RELEASE_TILE_LEF) \
	    --eco $(SPARE_RELEASE_CLUSTER)/3_place.def $(SPARE_RELEASE_ECO_CLUSTER)/8_eco.def); \
	$(call spare_probe,group_missing_xor2,spare groups: group g05 lacks xor2); \
	$(call spare_probe,master_changed,spare groups: spare_g05_xor2 is XOR2x1_ASAP7_75t_R); \
	$(call spare_probe,input_on_logic_net,spare inputs: spare_g05_nand2a A is on net); \
	$(call spare_probe,output_to_logic_pin,spare outputs: spare_g05_inva Y drives); \
	$(call spare_probe,tie_to_logic_pin,spare ties: spare_g05_tielo L drives); \
	$(call spare_probe,flop_off_chain,spare chains: spare flip-flop spare_g05_sdff is on no scan chain); \
	$(call spare_probe,spare_flops_traded,spare chain 0: 7 spare flip-flops,spare chain 1: 9 spare flip-flops); \
	$(call spare_probe,spare_placed,spare status: spare_g05_xor2 is PLACED); \
	$(call spare_probe,group_moved,spare distance: the largest distance is,to its nearest group g00); \
	if [ $$missed -ne 0 ]; then echo "spare check probes: some were missed"; exit 1; fi; \
	echo "spare check probes: the spare items failed on release 1.1 and on each bad copy, each for its reason"

# dont_touch, which only the database holds
.PHONY: spare-tile-dont-touch spare-cluster-dont-touch spare-dont-touch-probe

# name, database, block LEF
define spare_dont_touch
@mkdir -p $(SPARE_PROBE_DIR)
@SPARE_DB=$(2) $(if $(3),SPARE_BLOCK_LEF=$(3)) $(ROUTER_RUN) checks/spare_dont_touch.tcl > $(SPARE_PROBE_DIR)/$(1).log 2>&1; \
  status=$$?; grep -E "^(FAIL|SPARE)" $(SPARE_PROBE_DIR)/$(1).log; \
  [ $$status -eq 0 ] && grep -q "^SPARE PASS" $(SPARE_PROBE_DIR)/$(1).log
endef

spare-tile-dont-touch:
	$(call spare_dont_touch,dont_touch_tile,$(SPARE_TILE)/11_eco.odb)

spare-cluster-dont-touch:
	$(call spare_dont_touch,dont_touch_cluster,$(SPARE_CLUSTER)/8_eco.odb,$(SPARE_TILE_LEF))

# release 1.1's routed tile has no spare, so the check must fail on it
spare-dont-touch-probe:
	@mkdir -p $(SPARE_PROBE_DIR)
	@if SPARE_DB=$(SPARE_RELEASE_ECO_TILE)/11_eco.odb $(ROUTER_RUN) checks/spare_dont_touch.tcl \
	    > $(SPARE_PROBE_DIR)/dont_touch_release.log 2>&1; then \
	  echo "PROBE MISSED dont_touch_release: the check passed on release 1.1's tile"; exit 1; \
	else \
	  echo "probe dont_touch_release: failed as expected, $$(grep -m1 '^FAIL' $(SPARE_PROBE_DIR)/dont_touch_release.log)"; \
	fi
	@SPARE_DB=$(SPARE_TILE)/11_eco.odb SPARE_COPY=$(SPARE_PROBE_DIR)/dont_touch_cleared.odb \
	  $(ROUTER_RUN) tests/cases/spare_dont_touch_cleared.tcl > $(SPARE_PROBE_DIR)/dont_touch_copy.log 2>&1 \
	  || { tail -5 $(SPARE_PROBE_DIR)/dont_touch_copy.log; exit 1; }
	@if SPARE_DB=$(SPARE_PROBE_DIR)/dont_touch_cleared.odb $(ROUTER_RUN) checks/spare_dont_touch.tcl \
	    > $(SPARE_PROBE_DIR)/dont_touch_cleared.log 2>&1 || ! grep -q "spare_g05_xor2 lacks dont_touch" $(SPARE_PROBE_DIR)/dont_touch_cleared.log; then \
	  echo "PROBE MISSED dont_touch_cleared: the check did not fail on spare_g05_xor2"; exit 1; \
	else \
	  echo "probe dont_touch_cleared: failed as expected, $$(grep -m1 '^FAIL' $(SPARE_PROBE_DIR)/dont_touch_cleared.log)"; \
	fi
