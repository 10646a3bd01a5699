# the 1 GHz grade
# release 1.1's function laid out anew at a 1.000 ns clock in release 1.1's outline and pins;
# each level's flow runs in a make of its own, with the grade's sources, constraints,
# settings and folders in place of release 1.0's

GRADE_TILE = $(BUILD)/cst_tile_1ghz
GRADE_CLUSTER = $(BUILD)/cst_cluster_1ghz
GRADE_TILE_SDC = constraints/cst_tile_1ghz.sdc
GRADE_CLUSTER_SDC = constraints/cst_cluster_1ghz.sdc
GRADE_TILE_VIEWS = $(GRADE_TILE)/views
GRADE_CLUSTER_VIEWS = $(GRADE_CLUSTER)/views
GRADE_CHECKS = $(BUILD)/checks_1ghz
GRADE_WRAPPER_SDC = tests/cases/cst_cluster_wrapper_1ghz.sdc

# the grade's sources: release 1.1's, with the grade's bench patch and then release 1.5's two
# mends and their tests applied after the ECO's, in a copy of their own that the grade's design
# descriptions and layouts read
GRADE_SRC = $(BUILD)/grade_1ghz/src
GRADE_PATCH = tb/grade_1ghz.patch
GRADE_MEND_PATCH = eco/grade_r15.patch
GRADE_TILE_RTL = $(addprefix $(GRADE_SRC)/,$(TILE_RTL))
GRADE_CLUSTER_RTL = $(addprefix $(GRADE_SRC)/,$(R15_CLUSTER_FILES))

$(BUILD)/grade_1ghz/source.sha256: FORCE
	$(call stamp,$(ECO_PATCH) $(GRADE_PATCH) $(GRADE_MEND_PATCH) $(ECO_SOURCES),$(ECO_SOURCES))

$(GRADE_SRC)/.patched: $(BUILD)/grade_1ghz/source.sha256
	rm -rf $(GRADE_SRC).new
	mkdir -p $(GRADE_SRC).new
	cp -r rtl model tb tests $(GRADE_SRC).new/
	patch -s -p1 -d $(GRADE_SRC).new < $(ECO_PATCH)
	patch -s -p1 -d $(GRADE_SRC).new < $(GRADE_PATCH)
	patch -s -p1 -d $(GRADE_SRC).new < $(GRADE_MEND_PATCH)
	rm -rf $(GRADE_SRC)
	mv $(GRADE_SRC).new $(GRADE_SRC)
	touch $@

.PHONY: grade-source
grade-source: $(GRADE_SRC)/.patched

# the tile's latest register at SS, timed alone: release 1.1's 286.0 ps and the 5.4 ps that
# the cluster's insertion leaves below its 595 ps
GRADE_TILE_LATEST = 291

# synthesis may take SLVT cells, which the SLVT check holds to the specification's share
GRADE_SYNTH_VT = SLVT LVT RVT

GRADE_TILE_VARIABLES = TILE_RTL="$(GRADE_TILE_RTL)" TILE_SDC=$(GRADE_TILE_SDC) SYNTH_VT="$(GRADE_SYNTH_VT)" \
    TILE_SYNTH_DIR=$(GRADE_TILE)/synth TILE_NETLIST=$(GRADE_TILE)/synth/cst_tile.v \
    TILE_LAYOUT=$(GRADE_TILE) TILE_SETTINGS=flow/tile/settings_1ghz.tcl

.PHONY: grade-tile-synth grade-tile-place grade-tile-route grade-tile-build grade-tile-check-floorplan

grade-tile-synth: grade-source
	$(MAKE) synth-tile $(GRADE_TILE_VARIABLES)

grade-tile-place: grade-source
	$(MAKE) tile-place $(GRADE_TILE_VARIABLES)

grade-tile-route: grade-source
	$(MAKE) tile-global-route $(GRADE_TILE_VARIABLES)

grade-tile-build: grade-source
	$(BUILD_MAKE) tile-eco tile-gds tile-views $(GRADE_TILE_VARIABLES)

# reads the placement as built, so that the own checks never place the tile again
grade-tile-check-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(GRADE_TILE)/6_place.def

GRADE_CLUSTER_VARIABLES = $(GRADE_TILE_VARIABLES) CLUSTER_RTL="$(GRADE_CLUSTER_RTL)" \
    CLUSTER_SDC=$(GRADE_CLUSTER_SDC) CLUSTER_SYNTH_DIR=$(GRADE_CLUSTER)/synth \
    CLUSTER_NETLIST=$(GRADE_CLUSTER)/synth/cst_cluster.v CLUSTER_LAYOUT=$(GRADE_CLUSTER) \
    CLUSTER_SETTINGS=flow/cluster/settings_1ghz.tcl TILE_VIEWS=$(GRADE_TILE_VIEWS) TILE_GDS=$(GRADE_TILE)/cst_tile.gds

.PHONY: grade-cluster-synth grade-cluster-place grade-cluster-route grade-cluster-build

grade-cluster-synth: grade-source
	$(MAKE) synth-cluster $(GRADE_CLUSTER_VARIABLES)

grade-cluster-place: grade-tile-build
	$(MAKE) cluster-place $(GRADE_CLUSTER_VARIABLES)

grade-cluster-route: grade-tile-build
	$(MAKE) cluster-global-route $(GRADE_CLUSTER_VARIABLES)

grade-cluster-build: grade-tile-build
	$(BUILD_MAKE) cluster-gds cluster-views $(GRADE_CLUSTER_VARIABLES)

# a source beat across a core reset whose synchronizer releases one edge late
.PHONY: grade-late-release
grade-late-release: grade-source
	$(MAKE) late-release-check TILE_RTL="$(GRADE_TILE_RTL)" CLUSTER_RTL="$(GRADE_CLUSTER_RTL)" \
	    LATE_RELEASE_BENCH=$(GRADE_SRC)/tb/cst_cluster_tb.sv LATE_RELEASE_PERIOD=1.0
