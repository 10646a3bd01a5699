# the cluster of release 1.1: release 1.0's own layout with the ECO tile's views and GDS
RELEASE_CLUSTER := $(BUILD)/cst_cluster
ECO_CLUSTER_STAGE = $(foreach kind,odb def v spef,$(ECO_CLUSTER)/8_eco.$(kind))
# read by the views only, since the stages are release 1.0's: the reset inputs' arcs
ECO_CLUSTER_SETTINGS = flow/cluster/settings_eco1.tcl

.PHONY: eco-cluster eco-start

# release 1.0's last stage is copied where its content differs, and only read, so that
# the cluster's own layout is never rebuilt here
eco-cluster:
	@mkdir -p $(ECO_CLUSTER)/logs
	@for file in $(notdir $(ECO_CLUSTER_STAGE)); do \
	  [ -s $(RELEASE_CLUSTER)/$$file ] || { echo "missing $(RELEASE_CLUSTER)/$$file: build release 1.0's cluster first"; exit 1; }; \
	  cmp -s $(RELEASE_CLUSTER)/$$file $(ECO_CLUSTER)/$$file || cp $(RELEASE_CLUSTER)/$$file $(ECO_CLUSTER)/$$file; \
	done
	$(MAKE) CLUSTER_LAYOUT=$(ECO_CLUSTER) TILE_VIEWS=$(ECO_TILE)/views TILE_GDS=$(ECO_TILE)/cst_tile.gds \
	  CLUSTER_SETTINGS=$(ECO_CLUSTER_SETTINGS) \
	  $(foreach file,$(ECO_CLUSTER_STAGE),-o $(file)) cluster-gds cluster-views

# start databases of the ECO sign-offs' frozen checks, each rebuilt from its released DEF
ASAP7_CELL_LEFS = $(foreach flavour,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
ECO_START = $(ECO)/start

$(ECO_START)/cst_tile.odb: flow/start_db.tcl $(BUILD)/cst_tile/11_eco.def
	@mkdir -p $(@D)
	START_LEFS="$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_CELL_LEFS)" START_DEF=$(BUILD)/cst_tile/11_eco.def \
	  START_DB=$@ $(OPENROAD) -no_init -exit $< > $(@D)/cst_tile.log 2>&1 || { tail -20 $(@D)/cst_tile.log; exit 1; }

$(ECO_START)/cst_cluster.odb: flow/start_db.tcl $(RELEASE_CLUSTER)/8_eco.def
	@mkdir -p $(@D)
	START_LEFS="$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_CELL_LEFS) $(BUILD)/cst_tile/views/cst_tile.lef" \
	  START_DEF=$(RELEASE_CLUSTER)/8_eco.def START_DB=$@ $(OPENROAD) -no_init -exit $< > $(@D)/cst_cluster.log 2>&1 \
	  || { tail -20 $(@D)/cst_cluster.log; exit 1; }

eco-start: $(ECO_START)/cst_tile.odb $(ECO_START)/cst_cluster.odb
