STA ?= sta

# the routed cluster and tile, each as netlist and parasitics
FLAT_CLUSTER_NETLIST ?= $(BUILD)/cst_cluster/8_eco.v
FLAT_CLUSTER_SPEF ?= $(BUILD)/cst_cluster/8_eco.spef
FLAT_TILE_NETLIST ?= $(BUILD)/cst_tile/11_eco.v
FLAT_TILE_SPEF ?= $(BUILD)/cst_tile/11_eco.spef
FLAT_TILE_VIEWS ?= $(BUILD)/cst_tile/views
FLAT_CORNERS ?= slow typical fast
FLAT_DIR ?= $(CHECKS_DIR)/flat_timing
CLOCK_DIR ?= $(CHECKS_DIR)/clock_figures

# largest difference of a tile pin's slack between flat timing and the tile's timing model
BOUNDARY_LIMIT ?= 10

TILE_CLOCK_INSERTION ?= 350
TILE_CLOCK_SKEW ?= 80
CLUSTER_CLOCK_INSERTION ?= 595
CLUSTER_CLOCK_SKEW ?= 100
TILE_CLOCK_RUN = CLOCK_LEVEL=tile CLOCK_CORNER=$$corner CLOCK_INSERTION_PS=$(TILE_CLOCK_INSERTION) CLOCK_SKEW_PS=$(TILE_CLOCK_SKEW)
CLUSTER_CLOCK_RUN = CLOCK_LEVEL=cluster CLOCK_CORNER=$$corner CLOCK_INSERTION_PS=$(CLUSTER_CLOCK_INSERTION) \
    CLOCK_SKEW_PS=$(CLUSTER_CLOCK_SKEW)

FLAT_ENV = CLUSTER_NETLIST=$(FLAT_CLUSTER_NETLIST) CLUSTER_SPEF=$(FLAT_CLUSTER_SPEF) CLUSTER_SDC=$(CLUSTER_SDC) \
    TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF) TILE_VIEWS=$(FLAT_TILE_VIEWS) TILE_SDC=$(TILE_SDC) \
    BOUNDARY_LIMIT=$(BOUNDARY_LIMIT) FLAT_DIR=$(FLAT_DIR) CLOCK_DIR=$(CLOCK_DIR)

.PHONY: flat-timing clock-figures-tile clock-figures-cluster

# one timer session: script, folder, run, the run's variables and the check's name
# the report is printed whole; a run that stopped without a verdict shows the end of its log
define timing_session
{ rm -f $(2)/$(3).rpt; start=$$(date +%s); \
  env $(FLAT_ENV) $(4) $(STA) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2)/$(3).log 2>&1; status=$$?; \
  cat $(2)/$(3).rpt 2>/dev/null; echo "$(3): $$(( $$(date +%s) - start )) s, log in $(2)/$(3).log"; \
  if [ $$status -ne 0 ] && ! grep -qs "^$(5) FAIL" $(2)/$(3).rpt; then \
    tail -20 $(2)/$(3).log; echo "$(5) FAIL $(3): the timer stopped"; fi; \
  [ $$status -eq 0 ]; }
endef

# one corner a session, since the flat cluster holds over 450,000 cells; the model level
# writes the tile pins' slacks that the flat level is compared against
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  $(call timing_session,checks/flat_timing.tcl,$(FLAT_DIR),model_$$corner,FLAT_LEVEL=model FLAT_CORNER=$$corner,FLAT) && \
	  $(call timing_session,checks/flat_timing.tcl,$(FLAT_DIR),flat_$$corner,FLAT_LEVEL=flat FLAT_CORNER=$$corner,FLAT) || \
	  failed=1; \
	done; \
	exit $$failed

clock-figures-tile:
	@mkdir -p $(CLOCK_DIR)
	@failed=0; \
	for corner in slow fast; do \
	  $(call timing_session,checks/clock_figures.tcl,$(CLOCK_DIR),tile_$$corner,$(TILE_CLOCK_RUN),CLOCK) || failed=1; \
	done; \
	exit $$failed

# both corners at once, each in about 4 GB on half the threads; each session's lines are
# printed when it ends
clock-figures-cluster: override THREADS := $(shell echo $$(( $(THREADS) / 2 > 0 ? $(THREADS) / 2 : 1 )))
clock-figures-cluster:
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(CLOCK_DIR)/cluster_*.status $(CLOCK_DIR)/cluster_*.out
	@for corner in slow fast; do \
	  { $(call timing_session,checks/clock_figures.tcl,$(CLOCK_DIR),cluster_$$corner,$(CLUSTER_CLOCK_RUN),CLOCK); \
	    echo $$? > $(CLOCK_DIR)/cluster_$$corner.status; } > $(CLOCK_DIR)/cluster_$$corner.out 2>&1 & \
	done; \
	wait; \
	failed=0; \
	for corner in slow fast; do \
	  cat $(CLOCK_DIR)/cluster_$$corner.out; \
	  [ "$$(cat $(CLOCK_DIR)/cluster_$$corner.status 2>/dev/null)" = 0 ] || failed=1; \
	done; \
	exit $$failed

# the cluster's Liberty views against flat timing of the cluster, port by port; both levels take
# the views' netlist and parasitics, and the flat level each tile's from its views
LIBERTY_TILE_VIEWS ?= $(BUILD)/cst_tile/views
LIBERTY_CLUSTER ?= $(BUILD)/cst_cluster
LIBERTY_CLUSTER_VIEWS ?= $(LIBERTY_CLUSTER)/views
LIBERTY_SDC ?= $(CLUSTER_SDC)
LIBERTY_DIR ?= $(CHECKS_DIR)/cluster_liberty
LIBERTY_CORNERS ?= slow typical fast
LIBERTY_LIMIT ?= 10

LIBERTY_ENV = LIBERTY_TILE_VIEWS=$(LIBERTY_TILE_VIEWS) LIBERTY_CLUSTER_VIEWS=$(LIBERTY_CLUSTER_VIEWS) LIBERTY_SDC=$(LIBERTY_SDC) \
    LIBERTY_OUT=$(LIBERTY_DIR) LIBERTY_LIMIT=$(LIBERTY_LIMIT) LIBERTY_WRAPPER=$(READBACK_WRAPPER) \
    LIBERTY_WRAPPER_SDC=$(READBACK_WRAPPER_SDC) LIBERTY_UNREAD="$(READBACK_UNREAD)"

.PHONY: cluster-liberty-check

cluster-liberty-check:
	@mkdir -p $(LIBERTY_DIR)
	@failed=0; \
	for corner in $(LIBERTY_CORNERS); do \
	  $(call timing_session,checks/cluster_liberty.tcl,$(LIBERTY_DIR),model_$$corner,$(LIBERTY_ENV) LIBERTY_LEVEL=model LIBERTY_CORNER=$$corner,LIBERTY) && \
	  $(call timing_session,checks/cluster_liberty.tcl,$(LIBERTY_DIR),flat_$$corner,$(LIBERTY_ENV) LIBERTY_LEVEL=flat LIBERTY_CORNER=$$corner,LIBERTY) || \
	  failed=1; \
	done; \
	exit $$failed
