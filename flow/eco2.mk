# ECO 2 (release 1.4) on release 1.3's routed tile and cluster, made in metal only
# the change is a patch applied after release 1.1's to a copy of the released sources

ECO2 = $(BUILD)/eco2
ECO2_SRC = $(ECO2)/src
ECO2_PATCHES = $(ECO_PATCH) eco/eco2.patch
ECO2_TILE_RTL := $(addprefix $(ECO2_SRC)/,$(TILE_RTL))
ECO2_CLUSTER_RTL := $(addprefix $(ECO2_SRC)/,$(CLUSTER_RTL))

.PHONY: eco2-source

# patched copy of the released sources
$(ECO2)/source.sha256: FORCE
	$(call stamp,$(ECO2_PATCHES) $(ECO_SOURCES),$(ECO_SOURCES))

$(ECO2_SRC)/.patched: $(ECO2)/source.sha256
	rm -rf $(ECO2_SRC).new
	mkdir -p $(ECO2_SRC).new
	cp -r rtl model tb tests $(ECO2_SRC).new/
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC).new < $$patch || exit 1; done
	rm -rf $(ECO2_SRC)
	mv $(ECO2_SRC).new $(ECO2_SRC)
	touch $@

eco2-source: $(ECO2_SRC)/.patched

# the tile's metal-only change on release 1.3's routed tile
ECO2_TILE = $(ECO2)/tile
ECO2_TILE_THREADS = 5

.PHONY: eco2-tile-synth

# the patched RTL, synthesized as release 1.3's was
$(ECO2_TILE)/synth/inputs.sha256: $(ECO2_SRC)/.patched FORCE
	$(call stamp,$(ECO2_TILE_RTL) $(TILE_SDC) tools/synth_tile.tcl tools/tools.mk,$(SYNTH_VERSION) $(SLOW_LIBS) $(TILE_RTL))

$(ECO2_TILE)/synth/cst_tile.v: TILE_RTL = $(ECO2_TILE_RTL)
$(ECO2_TILE)/synth/cst_tile.v: THREADS = $(ECO2_TILE_THREADS)
$(ECO2_TILE)/synth/cst_tile.v: $(ECO2_TILE)/synth/inputs.sha256 | $(SLOW_LIBS)
	@run=$$(mktemp -d $(@D)/run.XXXXXX); \
	echo "synthesis of the patched cst_tile in $$run"; \
	$(SYNTHESIZE_TILE) || { tail -20 $$run/synth.log; rm -rf $$run; exit 1; }; \
	rm -rf $(@D)/stages; mv $$run/* $(@D)/; rmdir $$run
	@$(SYNTH_SUMMARY) $(@D)/synth.log

eco2-tile-synth: $(ECO2_TILE)/synth/cst_tile.v

# the layout stages, each a session of its own on release 1.3's routed tile, on pinned threads
# so that results repeat; flow/eco2/ serves both levels through the ECO2_ variables
ECO2_RELEASE_TILE = $(BUILD)/cst_tile_spare
ECO2_TILE_STAGE = 11_eco
ECO2_TILE_SETTINGS = flow/tile/settings_spare.tcl
ECO2_SCRATCH_TILE = $(ECO2)/scratch_tile
ECO2_TILE_VIEWS = $(ECO2_TILE)/views
ECO2_LAYERS = M2-M4
ECO2_FLOW = flow/eco2/common.tcl tools/layout_hooks_eco.tcl
ECO2_TILE_FLOW = $(ECO2_FLOW) $(TILE_FLOW_COMMON) $(ECO2_TILE_SETTINGS)
$(ECO2_TILE)/%: LAYOUT_THREADS = $(ECO2_TILE_THREADS)

ECO2_TILE_ENV = RESULTS_DIR=$(ECO2_TILE) REPORTS_DIR=$(ECO2_TILE)/reports NETLIST=$(ECO2_RELEASE_TILE)/$(ECO2_TILE_STAGE).v \
    SDC_FILE=$(TILE_SDC) THREADS=$(ECO2_TILE_THREADS) GRADE_SETTINGS=$(ECO2_TILE_SETTINGS) \
    ECO2_LEVEL_COMMON=flow/tile/common.tcl ECO2_RELEASE_DIR=$(ECO2_RELEASE_TILE) ECO2_RELEASE_STAGE=$(ECO2_TILE_STAGE) \
    ECO2_SPARE_MAP=$(ECO2_TILE_RELEASE_MAP) ECO2_CHANGE=flow/tile_eco2/change.tcl ECO2_LAYERS=$(ECO2_LAYERS)

.PHONY: eco2-tile-change eco2-tile-route eco2-tile eco2-tile-views eco2-tile-picture eco2-tile-build

# a failed stage leaves no target behind, since some write their database before the last checks
define eco2_tile_stage
	@mkdir -p $(ECO2_TILE)/logs
	@start=$$(date +%s); \
	$(ECO2_TILE_ENV) $(3) $(ROUTER_RUN) $(2) > $(ECO2_TILE)/logs/$(1).log 2>&1 \
	  || { tail -20 $(ECO2_TILE)/logs/$(1).log; rm -f $@; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s"
	@grep -hE "^(eco|nets|held|drc|rule|wiring|clock|setup|hold|changed|masks|Design area)" $(ECO2_TILE)/logs/$(1).log || true
endef

# release 1.3's layout is read by content, so that make never rebuilds it from here
$(ECO2_TILE)/release.sha256: FORCE
	$(call stamp,$(addprefix $(ECO2_RELEASE_TILE)/$(ECO2_TILE_STAGE).,odb def v spef) $(ECO2_RELEASE_TILE)/cst_tile.gds,)

# release 1.3's spare map, written here from its routed layout, since release 1.3 writes its own
# only among its checks
ECO2_TILE_RELEASE_MAP = $(ECO2_TILE)/release_spare_map.csv
$(ECO2_TILE_RELEASE_MAP): scripts/spare_map.py $(ECO2_TILE)/release.sha256
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_map.py --over $(ECO2_TILE_SETTINGS) $(ECO2_RELEASE_TILE)/$(ECO2_TILE_STAGE).def $@

$(ECO2_TILE)/1_change.odb: flow/eco2/1_change.tcl flow/tile_eco2/change.tcl $(ECO2_TILE_FLOW) $(ECO2_TILE)/release.sha256 \
    $(ECO2_TILE_RELEASE_MAP)
	$(call eco2_tile_stage,1_change,$<)

# routed only once the changed paths meet timing with margin on estimated wires
$(ECO2_TILE)/reports/2_timing.rpt: flow/eco2/2_timing.tcl $(ECO2_TILE)/1_change.odb
	$(call eco2_tile_stage,2_timing,$<)

eco2-tile-change: $(ECO2_TILE)/reports/2_timing.rpt

# the changed nets routed in a scratch session where every other net is special wiring, then
# spliced into the changed DEF and read back
$(ECO2_SCRATCH_TILE)/3_held_route.def: flow/eco2/3_held_route.tcl $(ECO2_TILE_FLOW) $(ECO2_TILE)/reports/2_timing.rpt
	@mkdir -p $(@D)
	$(call eco2_tile_stage,3_held_route,$<,RESULTS_DIR=$(@D) REPORTS_DIR=$(@D)/reports PATCH_DIR=$(ECO2_TILE))

$(ECO2_TILE)/4_route.odb: flow/eco2/4_read_back.tcl flow/tile_eco/splice_def.py $(ECO2_TILE_FLOW) $(ECO2_SCRATCH_TILE)/3_held_route.def
	@start=$$(date +%s); \
	$(PYTHON) flow/tile_eco/splice_def.py --patched $(ECO2_TILE)/1_change.def --routed $(ECO2_SCRATCH_TILE)/3_held_route.def \
	  --release $(ECO2_RELEASE_TILE)/$(ECO2_TILE_STAGE).def --changed $(ECO2_TILE)/changed_nets.txt --output $(ECO2_TILE)/4_route.def \
	  > $(ECO2_TILE)/logs/4_splice.log 2>&1 || { cat $(ECO2_TILE)/logs/4_splice.log; rm -f $(ECO2_TILE)/4_route.def; exit 1; }; \
	echo "4_splice: $$(( $$(date +%s) - start )) s"
	@cat $(ECO2_TILE)/logs/4_splice.log
	$(call eco2_tile_stage,4_read_back,$<)

$(ECO2_TILE)/$(ECO2_TILE_STAGE).odb: flow/eco2/5_finish.tcl $(ECO2_TILE_FLOW) $(ECO2_TILE)/4_route.odb
	$(call eco2_tile_stage,5_finish,$<)

eco2-tile-route: $(ECO2_TILE)/4_route.odb
eco2-tile: $(ECO2_TILE)/$(ECO2_TILE_STAGE).odb

# GDS and views by release 1.3's own scripts, each timing view in a session of its own
$(ECO2_TILE)/cst_tile.gds: flow/gds.py $(ECO2_TILE)/$(ECO2_TILE_STAGE).odb
	$(PYTHON) flow/gds.py --top cst_tile $(ECO2_TILE)/$(ECO2_TILE_STAGE).def $@ > $(ECO2_TILE)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO2_TILE)/logs/gds.log; rm -f $@; exit 1; }

# the masks: every shape above the change's layers as released, and the list of those that differ
ECO2_TILE_FROZEN_LAYERS = V4 M5 V5 M6
$(ECO2_TILE)/reports/masks.rpt: flow/eco2/mask_compare.py $(ECO2_TILE)/cst_tile.gds $(ECO2_TILE)/release.sha256
	$(PYTHON) flow/eco2/mask_compare.py --top cst_tile --frozen $(ECO2_TILE_FROZEN_LAYERS) --report $@ \
	  $(ECO2_RELEASE_TILE)/cst_tile.gds $(ECO2_TILE)/cst_tile.gds > $(ECO2_TILE)/logs/masks.log 2>&1 \
	  || { cat $(ECO2_TILE)/logs/masks.log; rm -f $@; exit 1; }
	@grep -E "^(masks|frozen)" $@

$(ECO2_TILE_VIEWS)/cst_tile.lef: flow/tile/views_abstract.tcl $(ECO2_TILE)/$(ECO2_TILE_STAGE).odb
	@mkdir -p $(ECO2_TILE_VIEWS)
	$(call eco2_tile_stage,views_abstract,$<,VIEWS_DIR=$(ECO2_TILE_VIEWS) NETLIST=$(ECO2_TILE)/$(ECO2_TILE_STAGE).v)
	cp $(ECO2_TILE)/$(ECO2_TILE_STAGE).v $(ECO2_TILE_VIEWS)/cst_tile.v
	cp $(ECO2_TILE)/$(ECO2_TILE_STAGE).spef $(ECO2_TILE_VIEWS)/cst_tile.spef

$(ECO2_TILE_VIEWS)/cst_tile_%.lib: flow/tile/views_liberty.tcl $(ECO2_TILE)/$(ECO2_TILE_STAGE).odb
	@mkdir -p $(ECO2_TILE_VIEWS)
	$(call eco2_tile_stage,views_$*,$<,VIEWS_DIR=$(ECO2_TILE_VIEWS) VIEW_CORNER=$* NETLIST=$(ECO2_TILE)/$(ECO2_TILE_STAGE).v)

eco2-tile-views: $(ECO2_TILE)/cst_tile.gds $(ECO2_TILE)/reports/masks.rpt $(ECO2_TILE_VIEWS)/cst_tile.lef \
    $(foreach corner,$(TILE_VIEW_CORNERS),$(ECO2_TILE_VIEWS)/cst_tile_$(corner).lib)

# start database of the sign-off's frozen check, rebuilt from release 1.3's routed DEF
$(ECO2)/start/cst_tile.odb: flow/start_db.tcl $(ECO2_TILE)/release.sha256
	@mkdir -p $(@D)
	START_LEFS="$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_CELL_LEFS)" START_DEF=$(ECO2_RELEASE_TILE)/$(ECO2_TILE_STAGE).def \
	  START_DB=$@ $(OPENROAD) -no_init -exit $< > $(@D)/cst_tile.log 2>&1 || { tail -20 $(@D)/cst_tile.log; rm -f $@; exit 1; }

# the spare map after the change, each used spare marked
$(ECO2_TILE)/spare_map.csv: scripts/spare_map.py $(ECO2_TILE)/$(ECO2_TILE_STAGE).odb
	$(PYTHON) scripts/spare_map.py --over $(ECO2_TILE_SETTINGS) --used $(ECO2_TILE)/used_spares.txt \
	  $(ECO2_TILE)/$(ECO2_TILE_STAGE).def $@ || { rm -f $@; exit 1; }

# the picture is drawn by OpenROAD from the DEF, in a GUI session, since only that marks cells
$(ECO2_TILE)/11_eco.png: flow/tile_eco2/picture.tcl $(ECO2_TILE)/$(ECO2_TILE_STAGE).odb
	@rm -f $@
	QT_QPA_PLATFORM=offscreen $(ECO2_TILE_ENV) $(OPENROAD) -gui -exit $< > $(ECO2_TILE)/logs/picture.log 2>&1 \
	  || { tail -20 $(ECO2_TILE)/logs/picture.log; exit 1; }
	@test -s $@ || { tail -20 $(ECO2_TILE)/logs/picture.log; exit 1; }

runs/cst_tile_eco2.png: $(ECO2_TILE)/11_eco.png
	cp $< $@

eco2-tile-picture: runs/cst_tile_eco2.png

# the routed netlist, which carries the chains, proved equal to the patched RTL
.PHONY: eco2-tile-equivalence
eco2-tile-equivalence: $(ECO2_TILE)/$(ECO2_TILE_STAGE).odb $(ECO2_TILE)/synth/cst_tile.v
	$(MAKE) equivalence-tile TILE_RTL="$(ECO2_TILE_RTL)" TILE_SYNTH_DIR=$(ECO2_TILE)/synth THREADS=$(ECO2_TILE_THREADS) \
	  NETLIST=$(ECO2_TILE)/$(ECO2_TILE_STAGE).v EQUIVALENCE_DIR=$(ECO2_TILE)/equivalence

# the whole level in a make of its own, one recipe at a time, as the other levels' builds are;
# the picture is drawn apart, since it writes into runs/
eco2-tile-build: spare-tile-build eco2-source
	$(BUILD_MAKE) $(ECO2_TILE)/synth/cst_tile.v $(ECO2)/start/cst_tile.odb eco2-tile eco2-tile-views \
	  $(ECO2_TILE)/spare_map.csv
