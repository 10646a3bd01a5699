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
include flow/r15.mk
-include flow/eco2_cluster.mk
include checks/grade.mk
include checks/spare.mk
include checks/eco.mk

# continuous integration
# release 1.5's function checks beside its tile's layout, each on half the threads; the layout
# runs through placement and stitching, so that the chains, the floorplan and spare targets and
# the stitched netlist's equivalence are all judged, and on to the tile's views, which the
# cluster's early run reads; then the 1 GHz grade's benches and its tile through placement
SIGNOFF_FUNCTION = lock,design,bench,coverage,mutants
CI_THREADS = $(shell echo $$(( $(THREADS) / 2 > 0 ? $(THREADS) / 2 : 1 )))
R15_CI_PATHS = CHECKS_DIR=$(R15_CHECKS) SPARE_TILE=$(R15_TILE) SPARE_CLUSTER=$(R15_CLUSTER) \
    SPARE_TILE_LEF=$(R15_TILE_VIEWS)/cst_tile.lef SPARE_PROBE_DIR=$(R15_CHECKS)/spare_probes

.PHONY: ci ci-model ci-function ci-layout ci-grade
ci: ci-model
	$(MAKE) r15-source grade-source
	$(MAKE) -j 2 ci-function ci-layout THREADS=$(CI_THREADS)
	$(MAKE) ci-grade THREADS=$(THREADS)

ci-model: r15-source grade-source
	cd $(R15_SRC) && python3 model/check_conventions.py
	cd $(R15_SRC) && python3 model/gen_cases.py --check
	cd $(GRADE_SRC) && python3 model/gen_cases.py --check

ci-function:
	signoff run signoff/cst_tile_r15.toml -j $(THREADS) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/ci_tile_r15
	signoff run signoff/cst_cluster_r15.toml -j $(THREADS) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/ci_cluster_r15

ci-layout:
	$(MAKE) r15-tile-place
	$(MAKE) spare-tile-check-floorplan $(R15_CI_PATHS)
	$(MAKE) r15-tile-equivalence
	$(MAKE) xcheck-tile xcheck-cluster scan-shift-tile $(R15_CLUSTER_VARIABLES) CHECKS_DIR=$(R15_CHECKS) \
	    SCAN_NETLIST=$(R15_TILE)/5_stitch.v
	$(MAKE) r15-late-release r15-late-release-probe CHECKS_DIR=$(R15_CHECKS)
	$(MAKE) slvt-tile NETLIST=$(R15_TILE)/6_place.def
	signoff run signoff/cst_tile_r15.toml -j $(THREADS) --early $(R15_TILE)/6_place.def --out $(BUILD)/signoff/ci_tile_r15_early
	$(MAKE) tile-views $(R15_TILE_VARIABLES)
	$(MAKE) r15-cluster-synth
	$(MAKE) slvt-cluster CHECKED_CLUSTER_NETLIST=$(R15_CLUSTER)/synth/cst_cluster.v
	signoff run signoff/cst_cluster_r15.toml -j $(THREADS) --early $(R15_CLUSTER)/synth/cst_cluster.v \
	    --out $(BUILD)/signoff/ci_cluster_r15_early

# the 1 GHz grade: its benches and its tile through placement with the floorplan check and the
# early sign-off
ci-grade:
	signoff run signoff/cst_tile_1ghz.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/ci_tile_1ghz
	signoff run signoff/cst_cluster_1ghz.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/ci_cluster_1ghz
	$(MAKE) grade-late-release CHECKS_DIR=$(GRADE_CHECKS)
	$(MAKE) grade-tile-place
	$(MAKE) grade-tile-check-floorplan
	$(MAKE) slvt-tile NETLIST=$(GRADE_TILE)/6_place.def
	signoff run signoff/cst_tile_1ghz.toml -j $(THREADS) --early $(GRADE_TILE)/6_place.def --out $(BUILD)/signoff/ci_tile_1ghz_early

# release 1.5 and the 1 GHz grade from a clean checkout to GDS and views, each level's whole
# sign-off, and the project's own checks on the final netlists and layouts; the tile goes first,
# since the cluster is built and judged on its views. Release 1.3's layouts are built too, as
# the reference of both releases' pins and outlines, and are not signed off here. The earlier
# releases and their ECOs are signed off by make signoff at commit 4eb5a71
# each sign-off and each set of own checks waits for the builds it judges, and a cluster's
# sign-off for its tile's sign-off and views too
.PHONY: signoff sources builds signoff-r15-tile signoff-r15-cluster own-checks-r15 \
        signoff-grade-tile signoff-grade-cluster own-checks-grade handoff
signoff: builds signoff-r15-tile signoff-r15-cluster own-checks-r15 \
         signoff-grade-tile signoff-grade-cluster own-checks-grade

# the builds come first among the parts, and the sets of own checks wait for all of them, since
# a long set of checks can hold the slots while a build that the last sign-offs wait for
# stands ready
builds: r15-tile-build r15-cluster-build grade-tile-build grade-cluster-build spare-tile-build spare-cluster-build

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
r15-cluster-build: | r15-tile-build
grade-tile-build: | r15-cluster-build
grade-cluster-build: | grade-tile-build
spare-tile-build: | grade-cluster-build
spare-cluster-build: | spare-tile-build
own-checks-r15 own-checks-grade: | builds
endif

sources: eco-source r15-source grade-source

# SIGNOFF_FLAGS=--record writes the runs' figures into runs/signoff.csv, and --release
# judges against them with the release bars
SIGNOFF_FLAGS ?=

# the cluster's sign-off takes the tile's level, power and DRC and LVS verdicts from the tile's
# own run under build/signoff, which that run empties when it starts and writes when it ends
signoff-r15-tile: r15-tile-build sources
	signoff run signoff/cst_tile_r15.toml -j $(PART_THREADS) $(SIGNOFF_FLAGS)

signoff-r15-cluster: r15-cluster-build signoff-r15-tile
	signoff run signoff/cst_cluster_r15.toml -j $(PART_THREADS) $(SIGNOFF_FLAGS)

signoff-grade-tile: grade-tile-build sources
	signoff run signoff/cst_tile_1ghz.toml -j $(PART_THREADS) $(SIGNOFF_FLAGS)

signoff-grade-cluster: grade-cluster-build signoff-grade-tile
	signoff run signoff/cst_cluster_1ghz.toml -j $(PART_THREADS) $(SIGNOFF_FLAGS)

# release 1.5's own checks, in a folder of their own: the floorplan check's spare items on the
# placed and routed layouts of both levels, dont_touch, the spare maps, both levels' pins and
# outlines against release 1.3's, the stitched tile's equivalence, and the tile's latest register
# against the 291 ps that the cluster leaves it; the reset pairs among the spares stay off the chains
R15_CHECK_PATHS = $(R15_CI_PATHS) \
    FLAT_TILE_NETLIST=$(R15_TILE)/11_eco.v FLAT_TILE_SPEF=$(R15_TILE)/11_eco.spef FLAT_TILE_VIEWS=$(R15_TILE_VIEWS) \
    FLAT_CLUSTER_NETLIST=$(R15_CLUSTER)/8_eco.v FLAT_CLUSTER_SPEF=$(R15_CLUSTER)/8_eco.spef \
    SCAN_CLUSTER_NETLIST=$(R15_CLUSTER)/8_eco.v SCAN_CLUSTER_TILE_NETLIST=$(R15_TILE_VIEWS)/cst_tile.v \
    SCAN_CLUSTER_UNCHAINED="$(SCAN_CLUSTER_UNCHAINED) spare_*_rsta spare_*_rstb" \
    READBACK_VIEWS=$(R15_CLUSTER_VIEWS) TILE_CLOCK_INSERTION=$(GRADE_TILE_LATEST) \
    LIBERTY_TILE_VIEWS=$(R15_TILE_VIEWS) LIBERTY_CLUSTER=$(R15_CLUSTER) \
    GRADE_TILE_VIEWS=$(R15_TILE_VIEWS) GRADE_CLUSTER_VIEWS=$(R15_CLUSTER_VIEWS)
OWN_CHECKS_R15 = spare-tile-check-floorplan spare-tile-check-routed spare-cluster-check-floorplan \
    spare-cluster-check-routed spare-tile-dont-touch spare-cluster-dont-touch \
    spare-map-tile spare-map-cluster grade-pins-tile grade-pins-cluster r15-tile-equivalence \
    r15-late-release r15-late-release-probe \
    "xcheck-tile-netlist NETLIST=$(R15_TILE)/11_eco.v" \
    "xcheck-cluster-netlist NETLIST=$(R15_TILE)/11_eco.v CHECKED_CLUSTER_NETLIST=$(R15_CLUSTER)/8_eco.v" \
    "scan-shift-tile SCAN_NETLIST=$(R15_TILE)/11_eco.v" scan-shift-cluster \
    "slvt-tile NETLIST=$(R15_TILE)/11_eco.v" "slvt-cluster CHECKED_CLUSTER_NETLIST=$(R15_CLUSTER)/8_eco.v" \
    clock-figures-tile clock-figures-cluster flat-timing view-readback cluster-liberty-check

# the same checks on the 1 GHz grade's layouts, in a folder of their own, with the grade's
# constraints, its tile's latest register against the 291 ps that the cluster leaves it,
# both levels' pins and outlines against release 1.3's, and the cluster's Liberty views
# against flat timing, whose reset inputs the grade's views model
GRADE_CHECK_PATHS = CHECKS_DIR=$(GRADE_CHECKS) TILE_SDC=$(GRADE_TILE_SDC) CLUSTER_SDC=$(GRADE_CLUSTER_SDC) \
    FLAT_TILE_NETLIST=$(GRADE_TILE)/11_eco.v FLAT_TILE_SPEF=$(GRADE_TILE)/11_eco.spef FLAT_TILE_VIEWS=$(GRADE_TILE_VIEWS) \
    FLAT_CLUSTER_NETLIST=$(GRADE_CLUSTER)/8_eco.v FLAT_CLUSTER_SPEF=$(GRADE_CLUSTER)/8_eco.spef \
    SCAN_CLUSTER_NETLIST=$(GRADE_CLUSTER)/8_eco.v SCAN_CLUSTER_TILE_NETLIST=$(GRADE_TILE_VIEWS)/cst_tile.v \
    READBACK_VIEWS=$(GRADE_CLUSTER_VIEWS) READBACK_WRAPPER_SDC=$(GRADE_WRAPPER_SDC) TILE_CLOCK_INSERTION=$(GRADE_TILE_LATEST) \
    LIBERTY_TILE_VIEWS=$(GRADE_TILE_VIEWS) LIBERTY_CLUSTER=$(GRADE_CLUSTER)
OWN_CHECKS_GRADE = grade-tile-check-floorplan grade-pins-tile grade-pins-cluster grade-pin-probes grade-late-release \
    "xcheck-tile-netlist NETLIST=$(GRADE_TILE)/11_eco.v" \
    "xcheck-cluster-netlist NETLIST=$(GRADE_TILE)/11_eco.v CHECKED_CLUSTER_NETLIST=$(GRADE_CLUSTER)/8_eco.v" \
    "scan-shift-tile SCAN_NETLIST=$(GRADE_TILE)/11_eco.v" scan-shift-cluster \
    "slvt-tile NETLIST=$(GRADE_TILE)/11_eco.v" "slvt-cluster CHECKED_CLUSTER_NETLIST=$(GRADE_CLUSTER)/8_eco.v" \
    clock-figures-tile clock-figures-cluster flat-timing view-readback cluster-liberty-check

define run_own_checks
	@failed=""; \
	for check in $(1); do \
	  $(MAKE) -j1 $(2) $$check THREADS=$(PART_THREADS) || failed="$$failed $${check%% *}"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(3) failed:$$failed"; exit 1; fi; \
	echo "$(3) passed"
endef

own-checks-r15: r15-cluster-build spare-cluster-build
	$(call run_own_checks,$(OWN_CHECKS_R15),$(R15_CHECK_PATHS),own checks of release 1.5)

own-checks-grade: grade-cluster-build spare-cluster-build
	$(call run_own_checks,$(OWN_CHECKS_GRADE),$(GRADE_CHECK_PATHS),own checks of the 1 GHz grade)
