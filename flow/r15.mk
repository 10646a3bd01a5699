# release 1.5
# release 1.4's function with the branch injection formed from the histories at every step and
# src_ready released from the core's own reset synchronizer, laid out anew at 900 MHz in release
# 1.3's outline and pins with its spare cells; each level's flow runs in a make of its own, with
# release 1.5's sources and the spare settings in place of release 1.0's

R15 = $(BUILD)/r15
R15_SRC = $(R15)/src
R15_PATCHES = $(ECO_PATCH) eco/eco2.patch eco/r15.patch
R15_TILE = $(BUILD)/cst_tile_r15
R15_CLUSTER = $(BUILD)/cst_cluster_r15
R15_TILE_VIEWS = $(R15_TILE)/views
R15_CLUSTER_VIEWS = $(R15_CLUSTER)/views
R15_CHECKS = $(BUILD)/checks_r15

# the cluster's sources gain the one-flop reset stage behind src_ready and dac_valid
R15_CLUSTER_FILES = $(patsubst rtl/cst_reset_sync.sv,rtl/cst_reset_sync.sv rtl/cst_reset_stage.sv,$(CLUSTER_RTL))
R15_TILE_RTL := $(addprefix $(R15_SRC)/,$(TILE_RTL))
R15_CLUSTER_RTL := $(addprefix $(R15_SRC)/,$(R15_CLUSTER_FILES))

.PHONY: r15-source

# patched copy of the released sources
$(R15)/source.sha256: FORCE
	$(call stamp,$(R15_PATCHES) $(ECO_SOURCES),$(ECO_SOURCES))

$(R15_SRC)/.patched: $(R15)/source.sha256
	rm -rf $(R15_SRC).new
	mkdir -p $(R15_SRC).new
	cp -r rtl model tb tests $(R15_SRC).new/
	for patch in $(R15_PATCHES); do patch -s -p1 -d $(R15_SRC).new < $$patch || exit 1; done
	rm -rf $(R15_SRC)
	mv $(R15_SRC).new $(R15_SRC)
	touch $@

r15-source: $(R15_SRC)/.patched

R15_TILE_VARIABLES = TILE_RTL="$(R15_TILE_RTL)" TILE_SYNTH_DIR=$(R15_TILE)/synth \
    TILE_NETLIST=$(R15_TILE)/synth/cst_tile.v TILE_LAYOUT=$(R15_TILE) TILE_SETTINGS=flow/tile/settings_spare.tcl

.PHONY: r15-tile-synth r15-tile-place r15-tile-route r15-tile-build

r15-tile-synth: r15-source
	$(MAKE) synth-tile $(R15_TILE_VARIABLES)

r15-tile-place: r15-source
	$(MAKE) tile-place $(R15_TILE_VARIABLES)

r15-tile-route: r15-source
	$(MAKE) tile-global-route $(R15_TILE_VARIABLES)

r15-tile-build: r15-source
	$(BUILD_MAKE) tile-eco tile-gds tile-views $(R15_TILE_VARIABLES)

R15_CLUSTER_VARIABLES = $(R15_TILE_VARIABLES) CLUSTER_RTL="$(R15_CLUSTER_RTL)" \
    CLUSTER_SYNTH_DIR=$(R15_CLUSTER)/synth CLUSTER_NETLIST=$(R15_CLUSTER)/synth/cst_cluster.v \
    CLUSTER_LAYOUT=$(R15_CLUSTER) CLUSTER_SETTINGS=flow/cluster/settings_spare.tcl \
    TILE_VIEWS=$(R15_TILE_VIEWS) TILE_GDS=$(R15_TILE)/cst_tile.gds

.PHONY: r15-cluster-synth r15-cluster-place r15-cluster-route r15-cluster-build

r15-cluster-synth: r15-source
	$(MAKE) synth-cluster $(R15_CLUSTER_VARIABLES)

r15-cluster-place: r15-tile-build
	$(MAKE) cluster-place $(R15_CLUSTER_VARIABLES)

r15-cluster-route: r15-tile-build
	$(MAKE) cluster-global-route $(R15_CLUSTER_VARIABLES)

r15-cluster-build: r15-tile-build
	$(BUILD_MAKE) cluster-gds cluster-views $(R15_CLUSTER_VARIABLES)

# the stitched tile with its spares, proved equal to release 1.5's RTL
.PHONY: r15-tile-equivalence
r15-tile-equivalence: r15-source
	$(MAKE) equivalence-tile $(R15_TILE_VARIABLES) NETLIST=$(R15_TILE)/5_stitch.v EQUIVALENCE_DIR=$(R15_TILE)/equivalence

# a source beat across a core reset whose synchronizer releases one edge late
.PHONY: r15-late-release r15-late-release-probe
r15-late-release: r15-source
	$(MAKE) late-release-check TILE_RTL="$(R15_TILE_RTL)" CLUSTER_RTL="$(R15_CLUSTER_RTL)" \
	    LATE_RELEASE_BENCH=$(R15_SRC)/tb/cst_cluster_tb.sv

# release 1.4's RTL lets src_ready take the beat while the capture is in reset, so the check must
# fail on it, with the beat missing from the frame
R15_PROBE_DIR = $(CHECKS_DIR)/late_release_probe
r15-late-release-probe: r15-source eco2-source
	@if $(MAKE) late-release-check TILE_RTL="$(ECO2_TILE_RTL)" CLUSTER_RTL="$(ECO2_CLUSTER_RTL)" \
	    LATE_RELEASE_BENCH=$(R15_SRC)/tb/cst_cluster_tb.sv LATE_RELEASE_DIR=$(R15_PROBE_DIR) > $(R15_PROBE_DIR).out 2>&1; then \
	  echo "PROBE MISSED late_release: the check passed on release 1.4's RTL"; exit 1; \
	elif grep -q "is not in the frame of step 0" $(R15_PROBE_DIR)/run/sim.log; then \
	  echo "probe late_release: failed as expected on release 1.4's RTL, $$(grep -m1 'is not in the frame' $(R15_PROBE_DIR)/run/sim.log)"; \
	else \
	  echo "PROBE MISSED late_release: the check failed on release 1.4's RTL without the lost beat"; tail -5 $(R15_PROBE_DIR).out; exit 1; \
	fi

# pictures of release 1.5's layouts, with the spare groups marked, and of the grade's
.PHONY: r15-pictures grade-pictures
r15-pictures:
	$(MAKE) spare-tile-picture spare-cluster-picture SPARE_TILE=$(R15_TILE) SPARE_CLUSTER=$(R15_CLUSTER) \
	    SPARE_TILE_VIEWS=$(R15_TILE_VIEWS)
	cp $(R15_TILE)/11_eco_spares.png runs/cst_tile_r15.png
	cp $(R15_CLUSTER)/8_eco_spares.png runs/cst_cluster_r15.png

grade-pictures:
	$(MAKE) tile-picture $(GRADE_TILE_VARIABLES)
	$(MAKE) cluster-picture $(GRADE_CLUSTER_VARIABLES)
	cp $(GRADE_TILE)/11_eco.png runs/cst_tile_1ghz.png
	cp $(GRADE_CLUSTER)/8_eco.png runs/cst_cluster_1ghz.png
