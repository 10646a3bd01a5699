include tools/checks.mk

CHECKS_DIR = $(BUILD)/checks
SCAN_NETLIST ?= $(BUILD)/cst_tile/5_stitch.v

# flops that stay off the scan chains, as glob patterns of instance paths
SCAN_UNCHAINED ?=

# the cluster's stitched netlist, with the routed netlist of the tile's views in each tile;
# the tile's placed netlist simulates about a hundred times slower here and exceeds the time-out
SCAN_CLUSTER_NETLIST ?= $(BUILD)/cst_cluster/8_eco.v
SCAN_CLUSTER_TILE_NETLIST ?= $(BUILD)/cst_tile/views/cst_tile.v
SCAN_CLUSTER_UNCHAINED ?= u_core_reset/* u_apb_reset/* u_port_reset/* u_dac_reset/* u_core_alive/*

.PHONY: checks xcheck-tile xcheck-tile-netlist xcheck-cluster xcheck-cluster-netlist \
        slvt-tile slvt-cluster scan-shift-tile scan-shift-cluster

checks: xcheck-tile xcheck-cluster slvt-tile scan-shift-tile

# four-state reset
xcheck-tile:
	$(CHECK_SIMULATE) $(CHECKS_DIR)/xcheck_tile xcheck_tile XCHECK $(TILE_RTL) checks/xcheck_tile.sv

xcheck-tile-netlist: $(if $(filter $(TILE_NETLIST),$(NETLIST)),$(TILE_NETLIST))
	$(CHECK_SIMULATE) $(CHECKS_DIR)/xcheck_tile_netlist xcheck_tile XCHECK -n $(NETLIST) checks/xcheck_tile.sv

xcheck-cluster:
	$(CHECK_SIMULATE) $(CHECKS_DIR)/xcheck_cluster xcheck_cluster XCHECK $(TILE_RTL) $(CLUSTER_RTL) checks/xcheck_cluster.sv

# the cluster netlist of the checks below, the synthesized one unless named
CHECKED_CLUSTER_NETLIST ?= $(CLUSTER_NETLIST)

xcheck-cluster-netlist: $(if $(filter $(TILE_NETLIST),$(NETLIST)),$(TILE_NETLIST)) $(CHECKED_CLUSTER_NETLIST)
	$(CHECK_SIMULATE) $(CHECKS_DIR)/xcheck_cluster_netlist xcheck_cluster XCHECK -n $(NETLIST) -n $(CHECKED_CLUSTER_NETLIST) \
	    checks/xcheck_cluster.sv

# threshold voltage mix
slvt-tile: $(if $(filter $(TILE_NETLIST),$(NETLIST)),$(TILE_NETLIST))
	python3 checks/slvt_share.py $(NETLIST)

slvt-cluster: $(CHECKED_CLUSTER_NETLIST)
	python3 checks/slvt_share.py $(CHECKED_CLUSTER_NETLIST)

# scan shift
scan-shift-tile:
	@mkdir -p $(CHECKS_DIR)/scan_shift_tile
	python3 checks/scan_chains.py --chains 4 $(foreach pattern,$(SCAN_UNCHAINED),--unchained '$(pattern)') \
	    --plusargs $(CHECKS_DIR)/scan_shift_tile/chains.f $(SCAN_NETLIST)
	$(CHECK_SIMULATE) $(CHECKS_DIR)/scan_shift_tile scan_shift_tile SCAN -n $(SCAN_NETLIST) \
	    -f $(CHECKS_DIR)/scan_shift_tile/chains.f checks/scan_shift_tile.sv

scan-shift-cluster:
	@mkdir -p $(CHECKS_DIR)/scan_shift_cluster
	python3 checks/scan_chains.py --chains 10 --ports scan_in scan_out \
	    $(foreach pattern,$(SCAN_CLUSTER_UNCHAINED),--unchained '$(pattern)') \
	    --plusargs $(CHECKS_DIR)/scan_shift_cluster/chains.f $(SCAN_CLUSTER_NETLIST) $(SCAN_CLUSTER_TILE_NETLIST)
	$(CHECK_SIMULATE) $(CHECKS_DIR)/scan_shift_cluster scan_shift_cluster SCAN -n $(SCAN_CLUSTER_NETLIST) \
	    -n $(SCAN_CLUSTER_TILE_NETLIST) -f $(CHECKS_DIR)/scan_shift_cluster/chains.f checks/scan_shift_cluster.sv

# a source beat waiting across a core reset whose synchronizer releases one edge late, forced on
# its first stage: the cluster bench's sources test built with LATE_CORE_RELEASE, which the
# sign-off's bench runs cannot set, since the force reaches inside the design; the beat that
# src_ready takes must be in the next step's frame
LATE_RELEASE_BENCH ?= tb/cst_cluster_tb.sv
LATE_RELEASE_PERIOD ?= 1.111
LATE_RELEASE_DIR ?= $(CHECKS_DIR)/late_release

.PHONY: late-release-check
late-release-check:
	@mkdir -p $(LATE_RELEASE_DIR)
	@printf '%s\n' +define+LATE_CORE_RELEASE +test=sources +pclk_ns=2.1 +period_ns=$(LATE_RELEASE_PERIOD) \
	    > $(LATE_RELEASE_DIR)/arguments.f
	$(CHECK_SIMULATE) $(LATE_RELEASE_DIR)/run cst_cluster_tb BENCH -f $(LATE_RELEASE_DIR)/arguments.f \
	    $(TILE_RTL) $(CLUSTER_RTL) $(LATE_RELEASE_BENCH)
