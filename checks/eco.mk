PYTHON ?= python3

# the released tile and the ECO tile, each a layout folder with 11_eco.* and views/
COMPARE_RELEASE ?= $(BUILD)/cst_tile
COMPARE_ECO ?= $(BUILD)/eco1/tile
COMPARE_DIR ?= $(BUILD)/eco1/compare
COMPARE_CORNERS = SS FF

# largest change of a view's timing value, a pin capacitance and a port register's clock arrival
COMPARE_TIME_BOUND ?= 1
COMPARE_CAP_BOUND ?= 0.1

.PHONY: eco-compare-views eco-port-latency eco-check-floorplan eco-tile-checks eco-check-probes

# views
eco-compare-views:
	$(PYTHON) checks/eco_views.py --time-bound $(COMPARE_TIME_BOUND) --cap-bound $(COMPARE_CAP_BOUND) \
	    $(COMPARE_RELEASE)/views $(COMPARE_ECO)/views

# port registers' clock latency
# one router session a layout and corner: run name, layout folder, table folder
define eco_latency_session
{ rm -f $(3)/$(1).tsv; \
  LATENCY_CORNER=$$corner LATENCY_DIR=$(3) LATENCY_RUN=$(1) LATENCY_ODB=$(2)/11_eco.odb LATENCY_SPEF=$(2)/11_eco.spef \
  LATENCY_NETLIST=$(2)/11_eco.v LATENCY_SDC=$(TILE_SDC) $(ROUTER_RUN) checks/port_latency.tcl > $(3)/$(1).log 2>&1 \
  && grep -h "port registers" $(3)/$(1).rpt \
  || { tail -20 $(3)/$(1).log; echo "LATENCY FAIL $(1): the router stopped"; false; }; }
endef

eco-port-latency:
	@mkdir -p $(COMPARE_DIR)/latency
	@failed=0; \
	for corner in $(COMPARE_CORNERS); do \
	  $(call eco_latency_session,release_$$corner,$(COMPARE_RELEASE),$(COMPARE_DIR)/latency) && \
	  $(call eco_latency_session,eco_$$corner,$(COMPARE_ECO),$(COMPARE_DIR)/latency) && \
	  $(PYTHON) checks/eco_latency.py --corner $$corner --bound $(COMPARE_TIME_BOUND) \
	    $(COMPARE_DIR)/latency/release_$$corner.tsv $(COMPARE_DIR)/latency/eco_$$corner.tsv || failed=1; \
	done; \
	exit $$failed

# floorplan items that an ECO keeps, on the routed layout
eco-check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --eco $(COMPARE_RELEASE)/6_place.def $(COMPARE_ECO)/11_eco.def

eco-tile-checks:
	@failed=""; \
	for check in eco-compare-views eco-port-latency eco-check-floorplan; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO tile checks failed:$$failed"; exit 1; fi; \
	echo "ECO tile checks passed"

# bad inputs
# each check must fail on its bad inputs, for the reason given, and pass on the release
# against itself and on a view changed by less than the bound
ECO_PROBE_DIR = $(COMPARE_DIR)/probes

# name, expected exit (pass or fail), text the output must hold, command
define eco_probe
{ if ( $(4) ) > $(ECO_PROBE_DIR)/$(1).out 2>&1; then outcome=pass; else outcome=fail; fi; \
  if [ $$outcome = $(2) ] && grep -q -e '$(3)' $(ECO_PROBE_DIR)/$(1).out; then \
    echo "probe $(1): $(2)ed as expected, $$(grep -m1 -e '$(3)' $(ECO_PROBE_DIR)/$(1).out)"; \
  else \
    echo "PROBE MISSED $(1): the check $${outcome}ed, expected to $(2) with '$(3)'"; tail -5 $(ECO_PROBE_DIR)/$(1).out; \
    missed=1; \
  fi; }
endef

ECO_PROBE_VIEWS = $(PYTHON) checks/eco_views.py --time-bound $(COMPARE_TIME_BOUND) --cap-bound $(COMPARE_CAP_BOUND) \
    $(COMPARE_RELEASE)/views
ECO_PROBE_LATENCY = $(PYTHON) checks/eco_latency.py --corner SS --bound $(COMPARE_TIME_BOUND) $(ECO_PROBE_DIR)/release_SS.tsv
ECO_PROBE_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --eco $(COMPARE_RELEASE)/6_place.def

eco-check-probes:
	@mkdir -p $(ECO_PROBE_DIR)
	@corner=SS; $(call eco_latency_session,release_SS,$(COMPARE_RELEASE),$(ECO_PROBE_DIR))
	$(PYTHON) tests/cases/eco_bad_inputs.py --views $(COMPARE_RELEASE)/views --latency $(ECO_PROBE_DIR)/release_SS.tsv \
	    --routed-def $(COMPARE_RELEASE)/11_eco.def --out $(ECO_PROBE_DIR)
	@mkdir -p $(ECO_PROBE_DIR)/clock_buffer $(ECO_PROBE_DIR)/no_parasitics
	PROBE_ODB=$(COMPARE_RELEASE)/11_eco.odb PROBE_OUT=$(ECO_PROBE_DIR)/clock_buffer/11_eco.odb \
	    $(ROUTER_RUN) tests/cases/eco_bad_layout.tcl > $(ECO_PROBE_DIR)/clock_buffer/resize.log 2>&1 \
	    || { tail -5 $(ECO_PROBE_DIR)/clock_buffer/resize.log; exit 1; }
	ln -sf $(abspath $(COMPARE_RELEASE)/11_eco.spef $(COMPARE_RELEASE)/11_eco.v) $(ECO_PROBE_DIR)/clock_buffer/
	ln -sf $(abspath $(COMPARE_RELEASE)/11_eco.odb $(COMPARE_RELEASE)/11_eco.v) $(ECO_PROBE_DIR)/no_parasitics/
	rm -f $(ECO_PROBE_DIR)/no_parasitics/11_eco.spef
	@missed=0; \
	$(call eco_probe,release_itself,pass,ECO tile checks passed,$(MAKE) --no-print-directory eco-tile-checks \
	    COMPARE_ECO=$(COMPARE_RELEASE) COMPARE_DIR=$(ECO_PROBE_DIR)/itself); \
	$(call eco_probe,views_arc_2ps,fail,differs by 2.000 ps,$(ECO_PROBE_VIEWS) $(ECO_PROBE_DIR)/views_arc_2ps); \
	$(call eco_probe,views_arc_half_ps,pass,largest timing difference 0.500 ps,$(ECO_PROBE_VIEWS) $(ECO_PROBE_DIR)/views_arc_half_ps); \
	$(call eco_probe,views_clock_tree_2ps,fail,min_clock_tree_path cell_fall at (0) differs by 2.000,$(ECO_PROBE_VIEWS) \
	    $(ECO_PROBE_DIR)/views_clock_tree_2ps); \
	$(call eco_probe,views_arc_missing,fail,hold_rising is missing,$(ECO_PROBE_VIEWS) $(ECO_PROBE_DIR)/views_arc_missing); \
	$(call eco_probe,views_liberty_pin_removed,fail,FF: pin w_cfg_data\[3\] is missing,$(ECO_PROBE_VIEWS) \
	    $(ECO_PROBE_DIR)/views_liberty_pin_removed); \
	$(call eco_probe,views_capacitance_0p2ff,fail,capacitance 5.2222 against 5.4222,$(ECO_PROBE_VIEWS) \
	    $(ECO_PROBE_DIR)/views_capacitance_0p2ff); \
	$(call eco_probe,views_liberty_truncated,fail,unexpected end of file,$(ECO_PROBE_VIEWS) $(ECO_PROBE_DIR)/views_liberty_truncated); \
	$(call eco_probe,views_lef_pin_removed,fail,LEF: pin w_cfg_data\[3\] is missing,$(ECO_PROBE_VIEWS) \
	    $(ECO_PROBE_DIR)/views_lef_pin_removed); \
	$(call eco_probe,views_lef_pin_moved,fail,pin e_res_valid: its shapes differ,$(ECO_PROBE_VIEWS) $(ECO_PROBE_DIR)/views_lef_pin_moved); \
	$(call eco_probe,views_missing,fail,is missing,$(ECO_PROBE_VIEWS) $(ECO_PROBE_DIR)/no_such_views); \
	$(call eco_probe,latency_register_2ps,fail,moved by +2.000 ps,$(ECO_PROBE_LATENCY) $(ECO_PROBE_DIR)/latency_register_2ps.tsv); \
	$(call eco_probe,latency_register_removed,fail,of the release only,$(ECO_PROBE_LATENCY) \
	    $(ECO_PROBE_DIR)/latency_register_removed.tsv); \
	$(call eco_probe,latency_clock_buffer,fail,LATENCY FAIL SS,corner=SS; $(call eco_latency_session,latency_clock_buffer_SS,$(ECO_PROBE_DIR)/clock_buffer,$(ECO_PROBE_DIR)) && \
	    $(ECO_PROBE_LATENCY) $(ECO_PROBE_DIR)/latency_clock_buffer_SS.tsv); \
	$(call eco_probe,latency_no_parasitics,fail,missing .*11_eco.spef,corner=SS; \
	    $(call eco_latency_session,latency_no_parasitics,$(ECO_PROBE_DIR)/no_parasitics,$(ECO_PROBE_DIR))); \
	$(call eco_probe,floorplan_pin_on_m3,fail,w_cfg_data\[3\] is on M3,$(ECO_PROBE_FLOORPLAN) $(ECO_PROBE_DIR)/floorplan_pin_on_m3.def); \
	$(call eco_probe,floorplan_chain_cut,fail,scan chain 0 from w_scan_in\[0\] ends after 0 flops,$(ECO_PROBE_FLOORPLAN) \
	    $(ECO_PROBE_DIR)/floorplan_chain_cut.def); \
	if [ $$missed -ne 0 ]; then echo "ECO check probes: some were missed"; exit 1; fi; \
	echo "ECO check probes: every check failed on its bad inputs and passed on the good ones"
