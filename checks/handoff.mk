HANDOFF_DIR ?= $(BUILD)/handoff
# release 1.1: the ECO tile, and the cluster's views written with it
HANDOFF_TILE ?= $(BUILD)/eco1/tile
HANDOFF_CLUSTER ?= $(BUILD)/eco1/cluster
HANDOFF_RELEASE ?= release 1.1, cst_tile after ECO 1 and cst_cluster with it
HANDOFF_TILE_STAGE ?= eco-tile-views
HANDOFF_CLUSTER_STAGE ?= eco-cluster
# lines on the files that a later release rewrote in the folders gathered, written into the
# manifest's header; none but for release 1.1's folders, whose cluster views release 1.2.1 rewrote
HANDOFF_CHANGES =
ifeq ($(HANDOFF_CLUSTER),$(BUILD)/eco1/cluster)
define HANDOFF_CHANGES
changed in release 1.2.1: cst_cluster/cst_cluster_SS.lib, cst_cluster/cst_cluster_TT.lib and cst_cluster/cst_cluster_FF.lib
of release 1.1, rewritten with the setup arcs of the reset inputs rst_n and presetn moved by the clock latency of their
capture registers, so that both agree with flat timing of the cluster; every other line of these views is unchanged
no layout changed: the LEF, GDS, netlist and SPEF of both levels and the tile's Liberty views are release 1.1's
endef
endif
HANDOFF_DIR_cst_tile = $(HANDOFF_TILE)
HANDOFF_DIR_cst_cluster = $(HANDOFF_CLUSTER)
HANDOFF_WORK = $(HANDOFF_DIR).work
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_TIMEOUT ?= 1800

READBACK_VIEWS ?= $(BUILD)/cst_cluster/views
READBACK_DIR ?= $(CHECKS_DIR)/view_readback
READBACK_CORNERS ?= SS TT FF
READBACK_WRAPPER = tests/cases/cst_cluster_wrapper.v
READBACK_WRAPPER_SDC = tests/cases/cst_cluster_wrapper.sdc
READBACK_TIMEOUT ?= 600

# the inputs that the APB slave does not read have no arc in the views; the list is the one
# that the cluster's sign-off configuration allows, so that both stay the same
READBACK_UNREAD = $(shell $(PYTHON) -c 'import tomllib; \
    allowed = tomllib.load(open("signoff/cst_cluster.toml", "rb")).get("allow", []); \
    print(" ".join(name for entry in allowed if entry["what"] == "unread_input" for name in entry["names"]))')

.PHONY: handoff handoff-gather view-readback view-wrapper

# hand-off
# the 1 GHz grade goes into a folder of its own, with its own manifest
GRADE_HANDOFF = HANDOFF_DIR=$(BUILD)/handoff_1ghz HANDOFF_TILE=$(GRADE_TILE) HANDOFF_CLUSTER=$(GRADE_CLUSTER) \
    TILE_SDC=$(GRADE_TILE_SDC) CLUSTER_SDC=$(GRADE_CLUSTER_SDC) HANDOFF_TILE_STAGE=grade-tile-build \
    HANDOFF_CLUSTER_STAGE=grade-cluster-build HANDOFF_RELEASE="the 1 GHz grade, cst_tile_1ghz and cst_cluster_1ghz"

HANDOFF_SPARES ?=
HANDOFF_SPARE_STAGE_TILE ?= spare-map-tile
HANDOFF_SPARE_STAGE_CLUSTER ?= spare-map-cluster

HANDOFF_MASKS ?=
define HANDOFF_SPARE_NOTE
scan chains, traced in the netlists handed off, whose lengths differ from release 1.1's
spare maps: each spare's name, group, function, cell, place and the nets on its pins, for metal-only ECOs
endef

# release 1.5 goes into a folder of its own, with both levels' spare maps, and its manifest gives
# the chain lengths; the earlier releases are gathered by make handoff at commit 4eb5a71
R15_HANDOFF = HANDOFF_DIR=$(BUILD)/handoff_r15 HANDOFF_TILE=$(R15_TILE) HANDOFF_CLUSTER=$(R15_CLUSTER) \
    HANDOFF_TILE_STAGE=r15-tile-build HANDOFF_CLUSTER_STAGE=r15-cluster-build HANDOFF_SPARES=1 \
    HANDOFF_RELEASE="release 1.5, cst_tile_r15 and cst_cluster_r15"

handoff:
	$(MAKE) r15-cluster-build
	$(MAKE) spare-map-tile spare-map-cluster SPARE_TILE=$(R15_TILE) SPARE_CLUSTER=$(R15_CLUSTER)
	$(MAKE) handoff-gather $(R15_HANDOFF)
	$(MAKE) grade-cluster-build
	$(MAKE) handoff-gather $(GRADE_HANDOFF)

# each mode's constraints as the timer reads them on the routed layout at SS: the level's
# netlist and parasitics, the tree built, the tile a macro of its view inside the cluster
define handoff_sdc_script
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set out_dir $::env(HANDOFF_LOGS)
set run ${level}_$mode
set marker HANDOFF
source checks/timing_common.tcl

set netlist $::env(HANDOFF_NETLIST)
set spef $::env(HANDOFF_SPEF)
set sdc_file $::env(HANDOFF_SDC)
set inputs [list $netlist $spef $sdc_file {*}$::env(HANDOFF_MACROS)]
check_inputs $inputs

read_cell_libraries [list $netlist] SS
foreach macro $::env(HANDOFF_MACROS) { read_liberty $macro }
read_verilog $netlist
if {![link_design -no_black_boxes $level] || ![sta::network_is_linked]} { fail "$level did not link" }
read_spef $spef

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
sta::redirect_string_begin
set status [catch {read_sdc $sdc_file} message]
set text [sta::redirect_string_end]
if {$status} { fail "$sdc_file: $message" }
if {[regexp -line {^(Warning|Error).*$} $text line]} { fail "$sdc_file: $line" }
write_sdc -digits 4 $::env(HANDOFF_OUT)
say "HANDOFF PASS $run: [file tail $::env(HANDOFF_OUT)]"
endef

# level, mode, netlist, parasitics, constraints, macro views and the file written
define handoff_sdc
env HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_NETLIST=$(3) HANDOFF_SPEF=$(4) HANDOFF_SDC=$(5) \
    HANDOFF_MACROS="$(6)" HANDOFF_LOGS=$(HANDOFF_WORK) HANDOFF_OUT=$(7) \
    timeout $(HANDOFF_TIMEOUT) $(STA) -no_init -no_splash -threads $(THREADS) -exit $(HANDOFF_WORK)/sdc.tcl \
    > $(HANDOFF_WORK)/$(1)_$(2).log 2>&1 && grep -q "^HANDOFF PASS" $(HANDOFF_WORK)/$(1)_$(2).rpt \
  || { tail -20 $(HANDOFF_WORK)/$(1)_$(2).log; echo "HANDOFF FAIL $(1)_$(2): constraints not written"; exit 1; }
endef

# one manifest line: file, level, view, stage, source
define handoff_entry
printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' $(1) $(2) $(3) $(4) $(5) \
    "$$(date -u -r $(5) +%Y-%m-%dT%H:%M:%SZ)" "$$commit" "$$tree" "$$(sha256sum < $(HANDOFF_DIR).new/$(1) | cut -c1-64)" \
    >> $(HANDOFF_DIR).new/MANIFEST.tsv
endef

# the views as built: every file is copied from its level's folder, and the gathering stops
# on a missing file or on a netlist or parasitics view that is not the layout's final one
handoff-gather: export HANDOFF_SDC_SCRIPT = $(value handoff_sdc_script)
handoff-gather: export HANDOFF_CHANGE_LINES = $(HANDOFF_CHANGES)
handoff-gather: export HANDOFF_SPARE_LINES = $(if $(HANDOFF_SPARES),$(HANDOFF_SPARE_NOTE))
handoff-gather:
	@for file in $(foreach level,cst_tile cst_cluster,$(HANDOFF_DIR_$(level))/$(level).gds \
	    $(foreach view,.lef .v .spef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib),$(HANDOFF_DIR_$(level))/views/$(level)$(view))); do \
	  [ -s $$file ] || { echo "HANDOFF FAIL: missing $$file"; exit 1; }; \
	done
	@$(if $(HANDOFF_SPARES),for file in $(HANDOFF_TILE)/spare_map.csv $(HANDOFF_CLUSTER)/spare_map.csv; do \
	  [ -s $$file ] || { echo "HANDOFF FAIL: missing $$file"; exit 1; }; \
	done,true)
	@$(if $(HANDOFF_MASKS),for pair in cst_tile:$(HANDOFF_TILE) cst_cluster:$(HANDOFF_CLUSTER); do \
	  level=$${pair%%:*}; folder=$${pair#*:}; masks=$(HANDOFF_MASKS)/$$level.txt; \
	  [ "$$(grep -v '^#' $$masks 2>/dev/null | cut -f1)" = $$level ] && grep -q -F " $$folder/$$level.gds " $$masks \
	    && [ $$masks -nt $$folder/$$level.gds ] \
	    || { echo "HANDOFF FAIL: no mask list of $$folder/$$level.gds in $(HANDOFF_MASKS) written after it (make eco2-masks)"; exit 1; }; \
	done)
	@cmp -s $(HANDOFF_TILE)/views/cst_tile.v $(HANDOFF_TILE)/11_eco.v && \
	  cmp -s $(HANDOFF_TILE)/views/cst_tile.spef $(HANDOFF_TILE)/11_eco.spef && \
	  cmp -s $(HANDOFF_CLUSTER)/views/cst_cluster.v $(HANDOFF_CLUSTER)/8_eco.v && \
	  cmp -s $(HANDOFF_CLUSTER)/views/cst_cluster.spef $(HANDOFF_CLUSTER)/8_eco.spef \
	  || { echo "HANDOFF FAIL: a view's netlist or parasitics differ from its layout's final stage"; exit 1; }
	@rm -rf $(HANDOFF_DIR).new $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR).new/cst_tile $(HANDOFF_DIR).new/cst_cluster $(HANDOFF_WORK)
	@printf '%s\n' "$$HANDOFF_SDC_SCRIPT" > $(HANDOFF_WORK)/sdc.tcl
	@for pair in cst_tile:$(HANDOFF_TILE) cst_cluster:$(HANDOFF_CLUSTER); do \
	  level=$${pair%%:*}; folder=$${pair#*:}; \
	  cp $$folder/$$level.gds $$folder/views/$$level.lef $$folder/views/$$level.v \
	    $$folder/views/$$level.spef $(foreach corner,$(HANDOFF_CORNERS),$$folder/views/$${level}_$(corner).lib) \
	    $(HANDOFF_DIR).new/$$level/ || exit 1; \
	  $(if $(HANDOFF_SPARES),cp $$folder/spare_map.csv $(HANDOFF_DIR).new/$$level/$${level}_spare_map.csv || exit 1;) \
	done
	@$(if $(HANDOFF_SPARES),{ $(PYTHON) checks/scan_chains.py --chains 4 $(HANDOFF_TILE)/views/cst_tile.v \
	    | sed -n 's/^chain/cst_tile chain/p'; \
	  $(PYTHON) checks/scan_chains.py --chains 10 --ports scan_in scan_out \
	    $(foreach pattern,$(SCAN_CLUSTER_UNCHAINED) spare_*_rsta spare_*_rstb,--unchained '$(pattern)') \
	    $(HANDOFF_CLUSTER)/views/cst_cluster.v $(HANDOFF_TILE)/views/cst_tile.v | sed -n 's/^chain/cst_cluster chain/p'; \
	} > $(HANDOFF_WORK)/chains.txt && [ $$(wc -l < $(HANDOFF_WORK)/chains.txt) -eq 14 ] \
	  || { cat $(HANDOFF_WORK)/chains.txt; echo "HANDOFF FAIL: the chains were not all traced"; exit 1; },true)
	@$(foreach mode,$(HANDOFF_MODES),\
	  $(call handoff_sdc,cst_tile,$(mode),$(HANDOFF_TILE)/11_eco.v,$(HANDOFF_TILE)/11_eco.spef,$(TILE_SDC),,$(HANDOFF_DIR).new/cst_tile/cst_tile_$(mode).sdc); \
	  $(call handoff_sdc,cst_cluster,$(mode),$(HANDOFF_CLUSTER)/8_eco.v,$(HANDOFF_CLUSTER)/8_eco.spef,$(CLUSTER_SDC),$(HANDOFF_TILE)/views/cst_tile_SS.lib,$(HANDOFF_DIR).new/cst_cluster/cst_cluster_$(mode).sdc);)
	@commit=$$(git rev-parse HEAD); changed=$$(git status --porcelain | wc -l); \
	tree=$$([ $$changed -eq 0 ] && echo clean || echo "modified, $$changed paths"); \
	{ echo "# hand-off views of $(HANDOFF_RELEASE), gathered $$(date -u +%Y-%m-%dT%H:%M:%SZ) at commit $$commit ($$tree)"; \
	  echo "# make handoff builds and gathers at one commit; make handoff-gather alone takes the views already built,"; \
	  echo "# whose commit is not recorded with them, so the commit column is that of the gathering"; \
	  echo "# parasitics: one corner, extracted from the routed layout with the kit's extraction rules, for every Liberty corner"; \
	  echo "# liberty: SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C, written without a driving cell on the clocks"; \
	  echo "# constraints: each mode's as the timer reads them at SS on the routed netlist and parasitics"; \
	  if [ -n "$$HANDOFF_CHANGE_LINES" ]; then printf '%s\n' "$$HANDOFF_CHANGE_LINES" | sed 's/^/# /'; fi; \
	  if [ -n "$$HANDOFF_SPARE_LINES" ]; then printf '%s\n' "$$HANDOFF_SPARE_LINES" | head -1 | sed 's/^/# /'; \
	    sed 's/^/# /' $(HANDOFF_WORK)/chains.txt; printf '%s\n' "$$HANDOFF_SPARE_LINES" | tail -n +2 | sed 's/^/# /'; fi;$(if $(HANDOFF_MASKS),\
	    echo "# masks against release 1.3's GDS: the base layers and every layer above M4 and V3 are equal"; \
	    grep -h -v '^#' $(HANDOFF_MASKS)/cst_tile.txt $(HANDOFF_MASKS)/cst_cluster.txt \
	      | awk -F '\t' '{ print "#   " $$1 ($$2 == "none" ? " is equal on M1 to M4 and V0 to V3" : " differs on " $$2 " of M1 to M4 and V0 to V3") }';) \
	  printf 'file\tlevel\tview\tstage\tsource\tsource_time\tcommit\ttree\tsha256\n'; \
	} > $(HANDOFF_DIR).new/MANIFEST.tsv; \
	$(call handoff_entry,cst_tile/cst_tile.gds,cst_tile,gds,$(HANDOFF_TILE_STAGE),$(HANDOFF_TILE)/cst_tile.gds) && \
	$(call handoff_entry,cst_tile/cst_tile.lef,cst_tile,lef,$(HANDOFF_TILE_STAGE),$(HANDOFF_TILE)/views/cst_tile.lef) && \
	$(call handoff_entry,cst_tile/cst_tile.v,cst_tile,netlist,$(HANDOFF_TILE_STAGE),$(HANDOFF_TILE)/views/cst_tile.v) && \
	$(call handoff_entry,cst_tile/cst_tile.spef,cst_tile,parasitics,$(HANDOFF_TILE_STAGE),$(HANDOFF_TILE)/views/cst_tile.spef) && \
	$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_entry,cst_tile/cst_tile_$(corner).lib,cst_tile,liberty_$(corner),$(HANDOFF_TILE_STAGE),$(HANDOFF_TILE)/views/cst_tile_$(corner).lib) &&) \
	$(foreach mode,$(HANDOFF_MODES),\
	  $(call handoff_entry,cst_tile/cst_tile_$(mode).sdc,cst_tile,sdc_$(mode),handoff-gather,$(TILE_SDC)) &&) \
	$(call handoff_entry,cst_cluster/cst_cluster.gds,cst_cluster,gds,$(HANDOFF_CLUSTER_STAGE),$(HANDOFF_CLUSTER)/cst_cluster.gds) && \
	$(call handoff_entry,cst_cluster/cst_cluster.lef,cst_cluster,lef,$(HANDOFF_CLUSTER_STAGE),$(HANDOFF_CLUSTER)/views/cst_cluster.lef) && \
	$(call handoff_entry,cst_cluster/cst_cluster.v,cst_cluster,netlist,$(HANDOFF_CLUSTER_STAGE),$(HANDOFF_CLUSTER)/views/cst_cluster.v) && \
	$(call handoff_entry,cst_cluster/cst_cluster.spef,cst_cluster,parasitics,$(HANDOFF_CLUSTER_STAGE),$(HANDOFF_CLUSTER)/views/cst_cluster.spef) && \
	$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_entry,cst_cluster/cst_cluster_$(corner).lib,cst_cluster,liberty_$(corner),$(HANDOFF_CLUSTER_STAGE),$(HANDOFF_CLUSTER)/views/cst_cluster_$(corner).lib) &&) \
	$(foreach mode,$(HANDOFF_MODES),\
	  $(call handoff_entry,cst_cluster/cst_cluster_$(mode).sdc,cst_cluster,sdc_$(mode),handoff-gather,$(CLUSTER_SDC)) &&) \
	$(if $(HANDOFF_SPARES),\
	  $(call handoff_entry,cst_tile/cst_tile_spare_map.csv,cst_tile,spare_map,$(HANDOFF_SPARE_STAGE_TILE),$(HANDOFF_TILE)/spare_map.csv) && \
	  $(call handoff_entry,cst_cluster/cst_cluster_spare_map.csv,cst_cluster,spare_map,$(HANDOFF_SPARE_STAGE_CLUSTER),$(HANDOFF_CLUSTER)/spare_map.csv) &&) \
	true
	@rm -rf $(HANDOFF_DIR) && mv $(HANDOFF_DIR).new $(HANDOFF_DIR)
	@echo "hand-off in $(HANDOFF_DIR): $$(grep -vc '^#' $(HANDOFF_DIR)/MANIFEST.tsv) lines in MANIFEST.tsv, logs in $(HANDOFF_WORK)"

# read-back of the cluster's views
# one timer session a corner, each judged by its own report; a session that stops, times out or
# ends without a verdict fails
define readback_session
{ rm -f $(READBACK_DIR)/readback_$(1).rpt; \
  READBACK_CORNER=$(1) READBACK_VIEWS=$(READBACK_VIEWS) READBACK_DIR=$(READBACK_DIR) \
  READBACK_WRAPPER=$(READBACK_WRAPPER) READBACK_WRAPPER_SDC=$(READBACK_WRAPPER_SDC) READBACK_UNREAD="$(READBACK_UNREAD)" \
  timeout $(READBACK_TIMEOUT) $(STA) -no_init -no_splash -threads $(THREADS) -exit checks/view_readback.tcl \
    > $(READBACK_DIR)/readback_$(1).log 2>&1; status=$$?; \
  cat $(READBACK_DIR)/readback_$(1).rpt 2>/dev/null; \
  if [ $$status -ne 0 ] && ! grep -qs "^READBACK FAIL" $(READBACK_DIR)/readback_$(1).rpt; then \
    tail -20 $(READBACK_DIR)/readback_$(1).log; echo "READBACK FAIL readback_$(1): the timer stopped (status $$status)"; fi; \
  [ $$status -eq 0 ] && grep -qs "^READBACK PASS" $(READBACK_DIR)/readback_$(1).rpt; }
endef

view-readback:
	@mkdir -p $(READBACK_DIR)
	@failed=0; \
	for corner in $(READBACK_CORNERS); do \
	  $(call readback_session,$$corner) || failed=1; \
	done; \
	exit $$failed

# the wrapper is written from the pin list of a view that has passed, and committed
view-wrapper:
	@mkdir -p $(READBACK_DIR)
	READBACK_CORNER=SS READBACK_VIEWS=$(READBACK_VIEWS) READBACK_DIR=$(READBACK_DIR) READBACK_WRAPPER_OUT=$(READBACK_WRAPPER) \
	  timeout $(READBACK_TIMEOUT) $(STA) -no_init -no_splash -exit checks/view_readback.tcl > $(READBACK_DIR)/wrapper.log 2>&1 \
	  || { tail -20 $(READBACK_DIR)/wrapper.log; exit 1; }
	@cat $(READBACK_DIR)/wrapper.rpt
