export FLOW_HOME ?= /opt/orfs/flow

THREADS ?= 4
BUILD = build
LIB_DIR = $(BUILD)/lib

TILE_RTL ?= rtl/cst_pkg.sv rtl/cst_clock_gate.sv rtl/cst_mac_lane.sv rtl/cst_solver_multiplier.sv \
            rtl/cst_pivot_recip.sv rtl/cst_solver.sv rtl/cst_coef_store.sv rtl/cst_state_regs.sv \
            rtl/cst_sequencer.sv rtl/cst_tile_ports.sv rtl/cst_tile.sv
CLUSTER_RTL ?= rtl/cst_cluster_pkg.sv rtl/cst_sync.sv rtl/cst_reset_sync.sv rtl/cst_apb_cdc.sv \
               rtl/cst_apb_slave.sv rtl/cst_cfg_ctrl.sv rtl/cst_core_regs.sv rtl/cst_sample_buffer.sv \
               rtl/cst_frame_launch.sv rtl/cst_step_timer.sv rtl/cst_line_join.sv rtl/cst_result_packer.sv \
               rtl/cst_cluster.sv
TILE_SDC = constraints/cst_tile.sdc
CLUSTER_SDC = constraints/cst_cluster.sdc

TILE_SYNTH_DIR = $(BUILD)/cst_tile/synth
CLUSTER_SYNTH_DIR = $(BUILD)/cst_cluster/synth
TILE_NETLIST = $(TILE_SYNTH_DIR)/cst_tile.v
CLUSTER_NETLIST = $(CLUSTER_SYNTH_DIR)/cst_cluster.v

# the hardened tile's slow-corner timing view, once the layout has written one
TILE_LIB ?=

include tools/tools.mk

.PHONY: all synth-tile synth-cluster equivalence-tile cases model-check ci FORCE
all: synth-tile synth-cluster

# content stamps
# a stage reruns when the hash of its inputs changes, not when a file is only touched
# each make writes its hash under a name of its own, since makes side by side may judge the
# same stamp, and moves it into place only where the content changed
define stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && { sha256sum $(1) | cut -c1-64; echo '$(strip $(2))'; } | sha256sum > $$new && \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

# synthesis
$(TILE_SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(TILE_RTL) $(TILE_SDC) tools/synth_tile.tcl tools/tools.mk,$(SYNTH_VERSION) $(SLOW_LIBS) $(TILE_RTL))

# each run writes a folder of its own and moves it into place, so that a
# netlist is never mixed with the stages or reports of another run
$(TILE_NETLIST): $(TILE_SYNTH_DIR)/inputs.sha256 | $(SLOW_LIBS)
	@run=$$(mktemp -d $(TILE_SYNTH_DIR)/run.XXXXXX); \
	echo "synthesis of cst_tile in $$run"; \
	$(SYNTHESIZE_TILE) || { tail -20 $$run/synth.log; rm -rf $$run; exit 1; }; \
	rm -rf $(TILE_SYNTH_DIR)/stages; mv $$run/* $(TILE_SYNTH_DIR)/; rmdir $$run
	@$(SYNTH_SUMMARY) $(TILE_SYNTH_DIR)/synth.log

synth-tile: $(TILE_NETLIST)

$(CLUSTER_SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(TILE_RTL) $(CLUSTER_RTL) $(CLUSTER_SDC) tools/synth_cluster.tcl tools/tools.mk $(TILE_LIB),$(SYNTH_VERSION) $(SLOW_LIBS) $(TILE_RTL) $(CLUSTER_RTL))

$(CLUSTER_NETLIST): $(CLUSTER_SYNTH_DIR)/inputs.sha256 | $(SLOW_LIBS)
	@run=$$(mktemp -d $(CLUSTER_SYNTH_DIR)/run.XXXXXX); \
	echo "synthesis of cst_cluster in $$run"; \
	$(SYNTHESIZE_CLUSTER) || { tail -20 $$run/synth.log; rm -rf $$run; exit 1; }; \
	mv $$run/* $(CLUSTER_SYNTH_DIR)/; rmdir $$run
	@$(SYNTH_SUMMARY) $(CLUSTER_SYNTH_DIR)/synth.log

synth-cluster: $(CLUSTER_NETLIST)

# equivalence
# NETLIST may be the synthesized tile or a later one with scan flops and chains
NETLIST ?= $(TILE_NETLIST)
EQUIVALENCE_DIR ?= $(BUILD)/cst_tile/equivalence
equivalence-tile: $(NETLIST) | $(SLOW_LIBS)
	$(EQUIVALENCE_TILE) $(NETLIST) $(EQUIVALENCE_DIR) $(TILE_SYNTH_DIR)/stages $(TILE_RTL)

# model
cases:
	python3 model/gen_cases.py

model-check:
	python3 model/check_conventions.py

include flow/layout.mk
-include flow/cluster.mk
include checks/checks.mk
include checks/flat.mk
include checks/handoff.mk
include flow/eco.mk
include flow/eco_cluster.mk
include flow/grade.mk
include flow/spare.mk
include flow/eco2.mk
-include flow/eco2_cluster.mk
include checks/grade.mk
include checks/spare.mk
include checks/eco.mk

# continuous integration
# the function checks of both levels run beside the layout, each on half the
# threads; the layout runs through placement and stitching, so that the
# chains, the floorplan targets and the stitched netlist's equivalence are all
# judged, and on to the tile's views, which the cluster's early run reads
SIGNOFF_FUNCTION = lock,design,bench,coverage,mutants
CI_THREADS = $(shell echo $$(( $(THREADS) / 2 > 0 ? $(THREADS) / 2 : 1 )))

.PHONY: ci ci-model ci-function ci-layout ci-grade ci-spare signoff-tile
ci: ci-model
	$(MAKE) eco-source eco2-source
	$(MAKE) -j 2 ci-function ci-layout THREADS=$(CI_THREADS)
	$(MAKE) grade-source
	$(MAKE) -j 2 ci-grade ci-spare THREADS=$(CI_THREADS)

ci-model:
	python3 model/check_conventions.py
	python3 model/gen_cases.py --check

# release 1.0's benches, then ECO 2's on its patched copy, which holds ECO 1's patch too; release
# 1.1's benches run in make signoff only, since ECO 2's runs read every file that they read but
# release 1.1's RTL, which is frozen, and both together exceed the 20 minutes that CI aims at
ci-function:
	signoff run signoff/cst_tile.toml -j $(THREADS) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/ci_tile
	signoff run signoff/cst_cluster.toml -j $(THREADS) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/ci_cluster
	$(MAKE) eco-source eco2-source
	cd $(ECO_SRC) && python3 model/gen_cases.py --check
	cd $(ECO2_SRC) && python3 model/gen_cases.py --check
	signoff run signoff/cst_tile_eco2.toml -j $(THREADS) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/ci_tile_eco2
	signoff run signoff/cst_cluster_eco2.toml -j $(THREADS) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/ci_cluster_eco2

ci-layout:
	$(MAKE) tile-layout-ci
	$(MAKE) equivalence-tile NETLIST=$(BUILD)/cst_tile/5_stitch.v
	$(MAKE) xcheck-tile xcheck-cluster scan-shift-tile
	$(MAKE) slvt-tile NETLIST=$(BUILD)/cst_tile/6_place.def
	signoff run signoff/cst_tile.toml -j $(THREADS) --early $(BUILD)/cst_tile/6_place.def --out $(BUILD)/signoff/ci_tile_early
	$(MAKE) tile-views
	$(MAKE) synth-cluster
	$(MAKE) slvt-cluster
	signoff run signoff/cst_cluster.toml -j $(THREADS) --early $(CLUSTER_NETLIST) --out $(BUILD)/signoff/ci_cluster_early

# the 1 GHz grade: its benches, which are release 1.1's, and its tile through placement
# with the floorplan check and the early sign-off
ci-grade:
	$(MAKE) grade-source
	signoff run signoff/cst_tile_1ghz.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/ci_tile_1ghz
	signoff run signoff/cst_cluster_1ghz.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/ci_cluster_1ghz
	$(MAKE) grade-tile-place
	$(MAKE) grade-tile-check-floorplan
	$(MAKE) slvt-tile NETLIST=$(GRADE_TILE)/6_place.def
	signoff run signoff/cst_tile_1ghz.toml -j $(THREADS) --early $(GRADE_TILE)/6_place.def --out $(BUILD)/signoff/ci_tile_1ghz_early

# release 1.3's tile through placement with its spares, the floorplan check's spare items, the
# stitched netlist's equivalence and the early sign-off
ci-spare:
	$(MAKE) spare-tile-place
	$(MAKE) spare-tile-check-floorplan
	$(MAKE) spare-tile-equivalence
	signoff run signoff/cst_tile_spare.toml -j $(THREADS) --early $(SPARE_TILE)/6_place.def --out $(BUILD)/signoff/ci_tile_spare_early

# every level from a clean checkout to GDS and views, its whole sign-off, and the
# project's own checks on the final netlists and layouts, for release 1.0, for the
# ECO of release 1.1, for the 1 GHz grade, for release 1.3 and for ECO 2 (release 1.4);
# the tile goes first, since the cluster is built and judged on its views, ECO 1 starts
# from release 1.0's routed tile and cluster, and ECO 2 from release 1.3's
# each sign-off and each set of own checks waits for the builds it judges, and a cluster's
# sign-off for its tile's sign-off and views too
.PHONY: signoff signoff-tile signoff-cluster own-checks handoff tile-build cluster-build sources builds \
        eco-tile-build eco-cluster-build signoff-eco-tile signoff-eco-cluster own-checks-eco \
        signoff-grade-tile signoff-grade-cluster own-checks-grade \
        signoff-spare-tile signoff-spare-cluster own-checks-spare \
        signoff-eco2-tile signoff-eco2-cluster own-checks-eco2
signoff: builds signoff-tile signoff-cluster own-checks signoff-eco-tile signoff-eco-cluster own-checks-eco \
         signoff-grade-tile signoff-grade-cluster own-checks-grade \
         signoff-spare-tile signoff-spare-cluster own-checks-spare \
         signoff-eco2-tile signoff-eco2-cluster own-checks-eco2

# the builds come first among the parts, and the sets of own checks wait for all of them, since
# two long sets of checks can hold the slots while a build that the last sign-offs wait for
# stands ready
builds: tile-build cluster-build eco-tile-build eco-cluster-build grade-tile-build grade-cluster-build \
        spare-tile-build spare-cluster-build eco2-tile-build eco2-cluster-build

# make -j N signoff runs its parts side by side, and these rules keep that safe:
# - each patched copy of the sources is made once, by its own target, before any build or
#   sign-off that reads it, and no build rewrites it (sources)
# - the builds run one after the other, each on its layout's pinned threads and each
#   inside itself one recipe at a time, so that the layouts repeat exactly and only one
#   runs at a time (the order below, for make signoff only)
# - the sign-offs and the sets of own checks share THREADS: each runs on THREADS / N
# - a cluster's sign-off follows its tile's sign-off, whose run folder it reads, and any
#   check that reads another level's build waits for that build
JOBS := $(patsubst -j%,%,$(filter -j%,$(MAKEFLAGS)))
ifneq ($(filter -j,$(MAKEFLAGS)),)
$(error give make -j a number, which the parts of make signoff divide THREADS by)
endif
PARTS = $(or $(JOBS),1)
PART_THREADS = $(shell echo $$(( $(THREADS) / $(PARTS) > 0 ? $(THREADS) / $(PARTS) : 1 )))
BUILD_MAKE = $(MAKE) -j1

ifneq ($(filter signoff,$(MAKECMDGOALS)),)
cluster-build: | tile-build
eco-tile-build: | cluster-build
eco-cluster-build: | eco-tile-build
grade-tile-build: | eco-cluster-build
grade-cluster-build: | grade-tile-build
spare-tile-build: | grade-cluster-build
spare-cluster-build: | spare-tile-build
eco2-tile-build: | spare-cluster-build
eco2-cluster-build: | eco2-tile-build
own-checks own-checks-eco own-checks-grade own-checks-spare own-checks-eco2: | builds
own-checks-eco2: | own-checks-spare
endif

sources: eco-source grade-source eco2-source

# SIGNOFF_FLAGS=--record writes the runs' figures into runs/signoff.csv, and --release
# judges against them with the release bars
SIGNOFF_FLAGS ?=
tile-build:
	$(BUILD_MAKE) tile-eco tile-gds tile-views

cluster-build: tile-build
	$(BUILD_MAKE) cluster-gds cluster-views

signoff-tile: tile-build
	signoff run signoff/cst_tile.toml -j $(PART_THREADS) $(SIGNOFF_FLAGS)

# the cluster's sign-off takes the tile's level, power and DRC and LVS verdicts from the tile's
# own run under build/signoff, which that run empties when it starts and writes when it ends
signoff-cluster: cluster-build signoff-tile
	signoff run signoff/cst_cluster.toml -j $(PART_THREADS) $(SIGNOFF_FLAGS)

eco-tile-build: tile-build sources
	$(BUILD_MAKE) eco-tile eco-tile-views $(ECO)/start/cst_tile.odb

eco-cluster-build: cluster-build eco-tile-build
	$(BUILD_MAKE) eco-cluster $(ECO)/start/cst_cluster.odb

signoff-eco-tile: eco-tile-build sources
	signoff run signoff/cst_tile_eco1.toml -j $(PART_THREADS) $(SIGNOFF_FLAGS)

signoff-eco-cluster: eco-cluster-build signoff-eco-tile
	signoff run signoff/cst_cluster_eco1.toml -j $(PART_THREADS) $(SIGNOFF_FLAGS)

signoff-grade-tile: grade-tile-build sources
	signoff run signoff/cst_tile_1ghz.toml -j $(PART_THREADS) $(SIGNOFF_FLAGS)

signoff-grade-cluster: grade-cluster-build signoff-grade-tile
	signoff run signoff/cst_cluster_1ghz.toml -j $(PART_THREADS) $(SIGNOFF_FLAGS)

signoff-spare-tile: spare-tile-build sources
	signoff run signoff/cst_tile_spare.toml -j $(PART_THREADS) $(SIGNOFF_FLAGS)

signoff-spare-cluster: spare-cluster-build signoff-spare-tile
	signoff run signoff/cst_cluster_spare.toml -j $(PART_THREADS) $(SIGNOFF_FLAGS)

signoff-eco2-tile: eco2-tile-build sources
	signoff run signoff/cst_tile_eco2.toml -j $(PART_THREADS) $(SIGNOFF_FLAGS)

signoff-eco2-cluster: eco2-cluster-build signoff-eco2-tile
	signoff run signoff/cst_cluster_eco2.toml -j $(PART_THREADS) $(SIGNOFF_FLAGS)

# each check runs whatever the others gave, and the target fails if any of them failed
# the floorplan check reads the placed tile as built, with -o, so that it never rebuilds the
# placement while the sign-offs and the ECO's checks read the tile
OWN_CHECKS = "tile-check-floorplan -o $(BUILD)/cst_tile/6_place.odb" \
    "xcheck-tile-netlist NETLIST=$(BUILD)/cst_tile/11_eco.v" \
    "xcheck-cluster-netlist NETLIST=$(BUILD)/cst_tile/11_eco.v CHECKED_CLUSTER_NETLIST=$(BUILD)/cst_cluster/8_eco.v" \
    "scan-shift-tile SCAN_NETLIST=$(BUILD)/cst_tile/11_eco.v" scan-shift-cluster \
    "slvt-tile NETLIST=$(BUILD)/cst_tile/11_eco.v" "slvt-cluster CHECKED_CLUSTER_NETLIST=$(BUILD)/cst_cluster/8_eco.v" \
    clock-figures-tile clock-figures-cluster flat-timing view-readback

# the same checks on the ECO's layouts, in a folder of their own, with the checks that
# only an ECO has: its views and port registers' clock latency against release 1.0's, and its cluster
# Liberty views against flat timing, whose reset inputs release 1.2.1's views model
ECO_CHECK_PATHS = CHECKS_DIR=$(ECO)/checks FLAT_TILE_NETLIST=$(ECO_TILE)/11_eco.v FLAT_TILE_SPEF=$(ECO_TILE)/11_eco.spef \
    FLAT_TILE_VIEWS=$(ECO_TILE)/views FLAT_CLUSTER_NETLIST=$(ECO_CLUSTER)/8_eco.v FLAT_CLUSTER_SPEF=$(ECO_CLUSTER)/8_eco.spef \
    SCAN_CLUSTER_NETLIST=$(ECO_CLUSTER)/8_eco.v SCAN_CLUSTER_TILE_NETLIST=$(ECO_TILE)/views/cst_tile.v \
    READBACK_VIEWS=$(ECO_CLUSTER)/views LIBERTY_TILE_VIEWS=$(ECO_TILE)/views LIBERTY_CLUSTER=$(ECO_CLUSTER)
OWN_CHECKS_ECO = eco-tile-checks \
    "xcheck-tile-netlist NETLIST=$(ECO_TILE)/11_eco.v" \
    "xcheck-cluster-netlist NETLIST=$(ECO_TILE)/11_eco.v CHECKED_CLUSTER_NETLIST=$(ECO_CLUSTER)/8_eco.v" \
    "scan-shift-tile SCAN_NETLIST=$(ECO_TILE)/11_eco.v" scan-shift-cluster \
    "slvt-tile NETLIST=$(ECO_TILE)/11_eco.v" "slvt-cluster CHECKED_CLUSTER_NETLIST=$(ECO_CLUSTER)/8_eco.v" \
    clock-figures-tile clock-figures-cluster flat-timing view-readback cluster-liberty-check

# the same checks on the 1 GHz grade's layouts, in a folder of their own, with the grade's
# constraints, its tile's latest register against the 291 ps that the cluster leaves it,
# both levels' pins and outlines against release 1.1's, and the cluster's Liberty views
# against flat timing, whose reset inputs the grade's views model
GRADE_CHECK_PATHS = CHECKS_DIR=$(GRADE_CHECKS) TILE_SDC=$(GRADE_TILE_SDC) CLUSTER_SDC=$(GRADE_CLUSTER_SDC) \
    FLAT_TILE_NETLIST=$(GRADE_TILE)/11_eco.v FLAT_TILE_SPEF=$(GRADE_TILE)/11_eco.spef FLAT_TILE_VIEWS=$(GRADE_TILE_VIEWS) \
    FLAT_CLUSTER_NETLIST=$(GRADE_CLUSTER)/8_eco.v FLAT_CLUSTER_SPEF=$(GRADE_CLUSTER)/8_eco.spef \
    SCAN_CLUSTER_NETLIST=$(GRADE_CLUSTER)/8_eco.v SCAN_CLUSTER_TILE_NETLIST=$(GRADE_TILE_VIEWS)/cst_tile.v \
    READBACK_VIEWS=$(GRADE_CLUSTER_VIEWS) READBACK_WRAPPER_SDC=$(GRADE_WRAPPER_SDC) TILE_CLOCK_INSERTION=$(GRADE_TILE_LATEST) \
    LIBERTY_TILE_VIEWS=$(GRADE_TILE_VIEWS) LIBERTY_CLUSTER=$(GRADE_CLUSTER)
OWN_CHECKS_GRADE = grade-tile-check-floorplan grade-pins-tile grade-pins-cluster grade-pin-probes \
    "xcheck-tile-netlist NETLIST=$(GRADE_TILE)/11_eco.v" \
    "xcheck-cluster-netlist NETLIST=$(GRADE_TILE)/11_eco.v CHECKED_CLUSTER_NETLIST=$(GRADE_CLUSTER)/8_eco.v" \
    "scan-shift-tile SCAN_NETLIST=$(GRADE_TILE)/11_eco.v" scan-shift-cluster \
    "slvt-tile NETLIST=$(GRADE_TILE)/11_eco.v" "slvt-cluster CHECKED_CLUSTER_NETLIST=$(GRADE_CLUSTER)/8_eco.v" \
    clock-figures-tile clock-figures-cluster flat-timing view-readback cluster-liberty-check

# the same checks on release 1.3's layouts, in a folder of their own, with the spare items of
# the floorplan check on the placed and routed layouts of both levels, both levels' pins and
# outlines against release 1.1's, and the tile's latest register against the 291 ps that the
# cluster leaves it; the reset pairs among the spares stay off the chains
SPARE_CHECK_PATHS = CHECKS_DIR=$(SPARE_CHECKS) \
    FLAT_TILE_NETLIST=$(SPARE_TILE)/11_eco.v FLAT_TILE_SPEF=$(SPARE_TILE)/11_eco.spef FLAT_TILE_VIEWS=$(SPARE_TILE_VIEWS) \
    FLAT_CLUSTER_NETLIST=$(SPARE_CLUSTER)/8_eco.v FLAT_CLUSTER_SPEF=$(SPARE_CLUSTER)/8_eco.spef \
    SCAN_CLUSTER_NETLIST=$(SPARE_CLUSTER)/8_eco.v SCAN_CLUSTER_TILE_NETLIST=$(SPARE_TILE_VIEWS)/cst_tile.v \
    SCAN_CLUSTER_UNCHAINED="$(SCAN_CLUSTER_UNCHAINED) spare_*_rsta spare_*_rstb" \
    READBACK_VIEWS=$(SPARE_CLUSTER_VIEWS) TILE_CLOCK_INSERTION=$(GRADE_TILE_LATEST) \
    LIBERTY_TILE_VIEWS=$(SPARE_TILE_VIEWS) LIBERTY_CLUSTER=$(SPARE_CLUSTER) \
    GRADE_TILE_VIEWS=$(SPARE_TILE_VIEWS) GRADE_CLUSTER_VIEWS=$(SPARE_CLUSTER_VIEWS)
OWN_CHECKS_SPARE = spare-tile-check-floorplan spare-tile-check-routed spare-cluster-check-floorplan \
    spare-cluster-check-routed spare-check-probes spare-tile-dont-touch spare-cluster-dont-touch spare-dont-touch-probe \
    spare-map-tile spare-map-cluster grade-pins-tile grade-pins-cluster \
    "xcheck-tile-netlist NETLIST=$(SPARE_TILE)/11_eco.v" \
    "xcheck-cluster-netlist NETLIST=$(SPARE_TILE)/11_eco.v CHECKED_CLUSTER_NETLIST=$(SPARE_CLUSTER)/8_eco.v" \
    "scan-shift-tile SCAN_NETLIST=$(SPARE_TILE)/11_eco.v" scan-shift-cluster \
    "slvt-tile NETLIST=$(SPARE_TILE)/11_eco.v" "slvt-cluster CHECKED_CLUSTER_NETLIST=$(SPARE_CLUSTER)/8_eco.v" \
    clock-figures-tile clock-figures-cluster flat-timing view-readback cluster-liberty-check

# the same checks on ECO 2's layouts, in a folder of their own, against release 1.3's: the
# floorplan check's ECO items and spare items with the used spares, the dont_touch check with the
# used list, the spare maps and the probes of both checks, pins and outlines, chain lengths and
# polarity, the tile's views, the clock latency of the port registers and of every register, and
# the masks; the clock figures are compared with release 1.3's own checks, so these run after them
include checks/eco2.mk
ECO2_CHECK_PATHS = CHECKS_DIR=$(ECO2_CHECKS) \
    FLAT_TILE_NETLIST=$(ECO2_TILE)/11_eco.v FLAT_TILE_SPEF=$(ECO2_TILE)/11_eco.spef FLAT_TILE_VIEWS=$(ECO2_TILE_VIEWS) \
    FLAT_CLUSTER_NETLIST=$(ECO2_CLUSTER)/8_eco.v FLAT_CLUSTER_SPEF=$(ECO2_CLUSTER)/8_eco.spef \
    SCAN_CLUSTER_NETLIST=$(ECO2_CLUSTER)/8_eco.v SCAN_CLUSTER_TILE_NETLIST=$(ECO2_TILE_VIEWS)/cst_tile.v \
    SCAN_CLUSTER_UNCHAINED="$(SCAN_CLUSTER_UNCHAINED) spare_*_rsta spare_*_rstb" \
    READBACK_VIEWS=$(ECO2_CLUSTER_VIEWS) TILE_CLOCK_INSERTION=$(GRADE_TILE_LATEST) \
    LIBERTY_TILE_VIEWS=$(ECO2_TILE_VIEWS) LIBERTY_CLUSTER=$(ECO2_CLUSTER)
OWN_CHECKS_ECO2 = eco2-tile-equivalence eco2-tile-check-floorplan eco2-cluster-check-floorplan eco2-tile-dont-touch eco2-cluster-dont-touch \
    eco2-spare-map-tile eco2-spare-map-cluster eco2-spare-probes eco2-pins-tile eco2-pins-cluster \
    eco2-compare-views eco2-port-latency eco2-register-latency eco2-masks \
    "xcheck-tile-netlist NETLIST=$(ECO2_TILE)/11_eco.v" \
    "xcheck-cluster-netlist NETLIST=$(ECO2_TILE)/11_eco.v CHECKED_CLUSTER_NETLIST=$(ECO2_CLUSTER)/8_eco.v" \
    "scan-shift-tile SCAN_NETLIST=$(ECO2_TILE)/11_eco.v" scan-shift-cluster eco2-chain-lengths \
    "slvt-tile NETLIST=$(ECO2_TILE)/11_eco.v" "slvt-cluster CHECKED_CLUSTER_NETLIST=$(ECO2_CLUSTER)/8_eco.v" \
    clock-figures-tile clock-figures-cluster eco2-clock-compare flat-timing view-readback cluster-liberty-check

define run_own_checks
	@failed=""; \
	for check in $(1); do \
	  $(MAKE) -j1 $(2) $$check THREADS=$(PART_THREADS) || failed="$$failed $${check%% *}"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(3) failed:$$failed"; exit 1; fi; \
	echo "$(3) passed"
endef

own-checks: cluster-build
	$(call run_own_checks,$(OWN_CHECKS),,own checks)

own-checks-eco: eco-cluster-build
	$(call run_own_checks,$(OWN_CHECKS_ECO),$(ECO_CHECK_PATHS),own checks of the ECO)

# the grade's pins and outlines are compared with release 1.1's views
own-checks-grade: grade-cluster-build eco-cluster-build
	$(call run_own_checks,$(OWN_CHECKS_GRADE),$(GRADE_CHECK_PATHS),own checks of the 1 GHz grade)

# the spare levels' pins and outlines are compared with release 1.1's views, and the floorplan
# check's probe reads release 1.1's routed tile
own-checks-spare: spare-cluster-build eco-cluster-build
	$(call run_own_checks,$(OWN_CHECKS_SPARE),$(SPARE_CHECK_PATHS),own checks of release 1.3)

# ECO 2's layouts are compared with release 1.3's layouts, views and clock figures
own-checks-eco2: eco2-cluster-build spare-cluster-build
	$(call run_own_checks,$(OWN_CHECKS_ECO2),$(ECO2_CHECK_PATHS),own checks of ECO 2)
