# release 1.3
# release 1.1's function laid out anew at 900 MHz in release 1.1's outline and pins, with
# spare cells at both levels; each level's flow runs in a make of its own, with the ECO's
# sources and the spare settings in place of release 1.0's

SPARE_TILE = $(BUILD)/cst_tile_spare
SPARE_CLUSTER = $(BUILD)/cst_cluster_spare
SPARE_TILE_VIEWS = $(SPARE_TILE)/views
SPARE_CLUSTER_VIEWS = $(SPARE_CLUSTER)/views
SPARE_CHECKS = $(BUILD)/checks_spare

SPARE_TILE_VARIABLES = TILE_RTL="$(ECO_TILE_RTL)" TILE_SYNTH_DIR=$(SPARE_TILE)/synth \
    TILE_NETLIST=$(SPARE_TILE)/synth/cst_tile.v TILE_LAYOUT=$(SPARE_TILE) TILE_SETTINGS=flow/tile/settings_spare.tcl

.PHONY: spare-tile-synth spare-tile-place spare-tile-route spare-tile-build

spare-tile-synth: eco-source
	$(MAKE) synth-tile $(SPARE_TILE_VARIABLES)

spare-tile-place: eco-source
	$(MAKE) tile-place $(SPARE_TILE_VARIABLES)

spare-tile-route: eco-source
	$(MAKE) tile-global-route $(SPARE_TILE_VARIABLES)

spare-tile-build: eco-source
	$(BUILD_MAKE) tile-eco tile-gds tile-views $(SPARE_TILE_VARIABLES)

SPARE_CLUSTER_VARIABLES = $(SPARE_TILE_VARIABLES) CLUSTER_RTL="$(addprefix $(ECO_SRC)/,$(CLUSTER_RTL))" \
    CLUSTER_SYNTH_DIR=$(SPARE_CLUSTER)/synth CLUSTER_NETLIST=$(SPARE_CLUSTER)/synth/cst_cluster.v \
    CLUSTER_LAYOUT=$(SPARE_CLUSTER) CLUSTER_SETTINGS=flow/cluster/settings_spare.tcl \
    TILE_VIEWS=$(SPARE_TILE_VIEWS) TILE_GDS=$(SPARE_TILE)/cst_tile.gds

.PHONY: spare-cluster-synth spare-cluster-place spare-cluster-route spare-cluster-build

spare-cluster-synth: eco-source
	$(MAKE) synth-cluster $(SPARE_CLUSTER_VARIABLES)

spare-cluster-place: spare-tile-build
	$(MAKE) cluster-place $(SPARE_CLUSTER_VARIABLES)

spare-cluster-route: spare-tile-build
	$(MAKE) cluster-global-route $(SPARE_CLUSTER_VARIABLES)

spare-cluster-build: spare-tile-build
	$(BUILD_MAKE) cluster-gds cluster-views $(SPARE_CLUSTER_VARIABLES)

# pictures with the spare groups marked, drawn by OpenROAD from the DEF in a GUI session
.PHONY: spare-tile-picture spare-cluster-picture

$(SPARE_TILE)/11_eco_spares.png: flow/tile/picture_spare.tcl $(SPARE_TILE)/11_eco.odb
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(SPARE_TILE) REPORTS_DIR=$(SPARE_TILE)/reports NETLIST= SDC_FILE= \
	  $(OPENROAD) -gui -exit $< > $(SPARE_TILE)/logs/picture_spare.log 2>&1 || { tail -20 $(SPARE_TILE)/logs/picture_spare.log; exit 1; }

$(SPARE_CLUSTER)/8_eco_spares.png: flow/cluster/picture_spare.tcl $(SPARE_CLUSTER)/8_eco.odb
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(SPARE_CLUSTER) REPORTS_DIR=$(SPARE_CLUSTER)/reports NETLIST= SDC_FILE= \
	  TILE_LEF=$(SPARE_TILE_VIEWS)/cst_tile.lef TILE_VIEWS=$(SPARE_TILE_VIEWS) \
	  $(OPENROAD) -gui -exit $< > $(SPARE_CLUSTER)/logs/picture_spare.log 2>&1 || { tail -20 $(SPARE_CLUSTER)/logs/picture_spare.log; exit 1; }

spare-tile-picture: $(SPARE_TILE)/11_eco_spares.png
spare-cluster-picture: $(SPARE_CLUSTER)/8_eco_spares.png

# the stitched tile with its spares, proved equal to release 1.1's RTL
.PHONY: spare-tile-equivalence
spare-tile-equivalence: eco-source
	$(MAKE) equivalence-tile $(SPARE_TILE_VARIABLES) NETLIST=$(SPARE_TILE)/5_stitch.v EQUIVALENCE_DIR=$(SPARE_TILE)/equivalence
