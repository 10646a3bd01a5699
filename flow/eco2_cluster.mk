# ECO 2's cluster: release 1.3's routed cluster changed in metal only, with the ECO tile's views

ECO2_CLUSTER = $(ECO2)/cluster
ECO2_CLUSTER_THREADS = 4
ECO2_RELEASE_CLUSTER = $(BUILD)/cst_cluster_spare
ECO2_RELEASE_TILE_LEF = $(BUILD)/cst_tile_spare/views/cst_tile.lef

.PHONY: eco2-cluster-synth eco2-cluster-start

# the patched RTL, synthesized as release 1.3's was
ECO2_CLUSTER_SYNTH = $(ECO2_CLUSTER)/synth
ECO2_CLUSTER_NETLIST = $(ECO2_CLUSTER_SYNTH)/cst_cluster.v

$(ECO2_CLUSTER_SYNTH)/inputs.sha256: $(ECO2_SRC)/.patched FORCE
	$(call stamp,$(ECO2_TILE_RTL) $(ECO2_CLUSTER_RTL) $(CLUSTER_SDC) tools/synth_cluster.tcl tools/tools.mk,$(SYNTH_VERSION) $(SLOW_LIBS) $(TILE_RTL) $(CLUSTER_RTL))

$(ECO2_CLUSTER_NETLIST): TILE_RTL = $(ECO2_TILE_RTL)
$(ECO2_CLUSTER_NETLIST): CLUSTER_RTL = $(ECO2_CLUSTER_RTL)
$(ECO2_CLUSTER_NETLIST): THREADS = $(ECO2_CLUSTER_THREADS)
$(ECO2_CLUSTER_NETLIST): $(ECO2_CLUSTER_SYNTH)/inputs.sha256 | $(SLOW_LIBS)
	@run=$$(mktemp -d $(@D)/run.XXXXXX); \
	echo "synthesis of the patched cst_cluster in $$run"; \
	$(SYNTHESIZE_CLUSTER) || { tail -20 $$run/synth.log; rm -rf $$run; exit 1; }; \
	mv $$run/* $(@D)/; rmdir $$run
	@$(SYNTH_SUMMARY) $(@D)/synth.log

eco2-cluster-synth: $(ECO2_CLUSTER_NETLIST)

# start database of the sign-off's frozen check, rebuilt from release 1.3's routed DEF
$(ECO2)/start/cst_cluster.odb: flow/start_db.tcl $(ECO2_RELEASE_CLUSTER)/8_eco.def
	@mkdir -p $(@D)
	START_LEFS="$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_CELL_LEFS) $(ECO2_RELEASE_TILE_LEF)" \
	  START_DEF=$(ECO2_RELEASE_CLUSTER)/8_eco.def START_DB=$@ $(OPENROAD) -no_init -exit $< > $(@D)/cst_cluster.log 2>&1 \
	  || { tail -20 $(@D)/cst_cluster.log; exit 1; }

eco2-cluster-start: $(ECO2)/start/cst_cluster.odb

# the layout stages of flow/eco2/, each a session of its own on release 1.3's routed cluster,
# on pinned threads so that results repeat
ECO2_CLUSTER_STAGE = 8_eco
ECO2_CLUSTER_SETTINGS = flow/cluster/settings_spare.tcl
ECO2_SCRATCH_CLUSTER = $(ECO2)/scratch_cluster
ECO2_CLUSTER_TILE_VIEWS = $(ECO2_TILE)/views
ECO2_CLUSTER_TILE_GDS = $(ECO2_TILE)/cst_tile.gds
ECO2_CLUSTER_FLOW = $(ECO2_FLOW) $(CLUSTER_FLOW_COMMON) $(ECO2_CLUSTER_SETTINGS)
$(ECO2_CLUSTER)/%: LAYOUT_THREADS = $(ECO2_CLUSTER_THREADS)

ECO2_CLUSTER_ENV = RESULTS_DIR=$(ECO2_CLUSTER) REPORTS_DIR=$(ECO2_CLUSTER)/reports \
    NETLIST=$(ECO2_RELEASE_CLUSTER)/$(ECO2_CLUSTER_STAGE).v SDC_FILE=$(CLUSTER_SDC) THREADS=$(ECO2_CLUSTER_THREADS) \
    TILE_LEF=$(ECO2_CLUSTER_TILE_VIEWS)/cst_tile.lef TILE_VIEWS=$(ECO2_CLUSTER_TILE_VIEWS) GRADE_SETTINGS=$(ECO2_CLUSTER_SETTINGS) \
    ECO2_LEVEL_COMMON=flow/cluster/common.tcl ECO2_RELEASE_DIR=$(ECO2_RELEASE_CLUSTER) \
    ECO2_RELEASE_STAGE=$(ECO2_CLUSTER_STAGE) ECO2_SPARE_MAP=$(ECO2_CLUSTER_RELEASE_MAP) \
    ECO2_CHANGE=flow/cluster_eco2/change.tcl ECO2_LAYERS=$(ECO2_LAYERS)

.PHONY: eco2-cluster-change

# a failed stage leaves no target behind, since some write their database before the last checks
define eco2_cluster_stage
	@mkdir -p $(ECO2_CLUSTER)/logs
	@start=$$(date +%s); \
	$(ECO2_CLUSTER_ENV) $(3) $(ROUTER_RUN) $(2) > $(ECO2_CLUSTER)/logs/$(1).log 2>&1 \
	  || { tail -20 $(ECO2_CLUSTER)/logs/$(1).log; rm -f $@; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s"
	@grep -hE "^(eco|nets|held|drc|rule|wiring|clock|setup|hold|changed|masks|Design area)" $(ECO2_CLUSTER)/logs/$(1).log || true
endef

# release 1.3's layout and the tile's views are read by content, so that make never rebuilds
# release 1.3 from here
$(ECO2_CLUSTER)/release.sha256: FORCE
	$(call stamp,$(addprefix $(ECO2_RELEASE_CLUSTER)/$(ECO2_CLUSTER_STAGE).,odb def v spef) \
	  $(ECO2_CLUSTER_TILE_VIEWS)/cst_tile.lef \
	  $(foreach corner,SS FF,$(ECO2_CLUSTER_TILE_VIEWS)/cst_tile_$(corner).lib),)

# release 1.3's spare map, written here from its routed layout, since release 1.3 writes its own
# only among its checks
ECO2_CLUSTER_RELEASE_MAP = $(ECO2_CLUSTER)/release_spare_map.csv
$(ECO2_CLUSTER_RELEASE_MAP): scripts/spare_map.py $(ECO2_CLUSTER)/release.sha256
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_map.py --level cluster --over $(ECO2_CLUSTER_SETTINGS) \
	  $(ECO2_RELEASE_CLUSTER)/$(ECO2_CLUSTER_STAGE).def $@

$(ECO2_CLUSTER)/1_change.odb: flow/eco2/1_change.tcl flow/cluster_eco2/change.tcl $(ECO2_CLUSTER_FLOW) \
    $(ECO2_CLUSTER)/release.sha256 $(ECO2_CLUSTER_RELEASE_MAP)
	$(call eco2_cluster_stage,1_change,$<)

# routed only once the changed paths meet timing with margin on estimated wires
$(ECO2_CLUSTER)/reports/2_timing.rpt: flow/eco2/2_timing.tcl $(ECO2_CLUSTER)/1_change.odb
	$(call eco2_cluster_stage,2_timing,$<)

eco2-cluster-change: $(ECO2_CLUSTER)/reports/2_timing.rpt

# the changed nets routed in a scratch session where every other net is special wiring, then
# spliced into the changed DEF and read back
.PHONY: eco2-cluster-route eco2-cluster

$(ECO2_SCRATCH_CLUSTER)/3_held_route.def: flow/eco2/3_held_route.tcl $(ECO2_CLUSTER_FLOW) $(ECO2_CLUSTER)/reports/2_timing.rpt
	@mkdir -p $(@D)
	$(call eco2_cluster_stage,3_held_route,$<,RESULTS_DIR=$(@D) REPORTS_DIR=$(@D)/reports PATCH_DIR=$(ECO2_CLUSTER))

$(ECO2_CLUSTER)/4_route.odb: flow/eco2/4_read_back.tcl flow/tile_eco/splice_def.py $(ECO2_CLUSTER_FLOW) \
    $(ECO2_SCRATCH_CLUSTER)/3_held_route.def
	@start=$$(date +%s); \
	$(PYTHON) flow/tile_eco/splice_def.py --patched $(ECO2_CLUSTER)/1_change.def --routed $(ECO2_SCRATCH_CLUSTER)/3_held_route.def \
	  --release $(ECO2_RELEASE_CLUSTER)/$(ECO2_CLUSTER_STAGE).def --changed $(ECO2_CLUSTER)/changed_nets.txt \
	  --output $(ECO2_CLUSTER)/4_route.def > $(ECO2_CLUSTER)/logs/4_splice.log 2>&1 \
	  || { cat $(ECO2_CLUSTER)/logs/4_splice.log; rm -f $(ECO2_CLUSTER)/4_route.def; exit 1; }; \
	echo "4_splice: $$(( $$(date +%s) - start )) s"
	@cat $(ECO2_CLUSTER)/logs/4_splice.log
	$(call eco2_cluster_stage,4_read_back,$<)

$(ECO2_CLUSTER)/$(ECO2_CLUSTER_STAGE).odb: flow/eco2/5_finish.tcl $(ECO2_CLUSTER_FLOW) $(ECO2_CLUSTER)/4_route.odb
	$(call eco2_cluster_stage,5_finish,$<)

eco2-cluster-route: $(ECO2_CLUSTER)/4_route.odb
eco2-cluster: $(ECO2_CLUSTER)/$(ECO2_CLUSTER_STAGE).odb

# GDS with the ECO tile's merged, and the views by the release's own cluster rules on the
# ECO's last stage, which they only read; the tile's GDS is followed by content
ECO2_CLUSTER_FINAL = $(foreach kind,odb def v spef,$(ECO2_CLUSTER)/$(ECO2_CLUSTER_STAGE).$(kind))
ECO2_CLUSTER_VARIABLES = CLUSTER_LAYOUT=$(ECO2_CLUSTER) CLUSTER_NETLIST=$(ECO2_CLUSTER_NETLIST) \
    CLUSTER_SETTINGS=$(ECO2_CLUSTER_SETTINGS) TILE_VIEWS=$(ECO2_CLUSTER_TILE_VIEWS) TILE_GDS=$(ECO2_CLUSTER_TILE_GDS) \
    LAYOUT_THREADS=$(ECO2_CLUSTER_THREADS)

.PHONY: eco2-cluster-views eco2-cluster-masks eco2-cluster-spare-map eco2-cluster-picture eco2-cluster-build

$(ECO2_CLUSTER)/tile_gds.sha256: FORCE
	$(call stamp,$(ECO2_CLUSTER_TILE_GDS) $(ECO2_CLUSTER_TILE_VIEWS)/cst_tile.lef,)

$(ECO2_CLUSTER)/cst_cluster.gds: flow/gds.py $(ECO2_CLUSTER)/$(ECO2_CLUSTER_STAGE).odb $(ECO2_CLUSTER)/tile_gds.sha256
	$(PYTHON) flow/gds.py --top cst_cluster --block $(ECO2_CLUSTER_TILE_VIEWS)/cst_tile.lef $(ECO2_CLUSTER_TILE_GDS) \
	  $(ECO2_CLUSTER)/$(ECO2_CLUSTER_STAGE).def $@ > $(ECO2_CLUSTER)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO2_CLUSTER)/logs/gds.log; rm -f $@; exit 1; }

# the release's rules are told not to remake the last stage, which also keeps them from
# remaking the views after it, so the views are cleared here whenever the stage is newer; the
# stamp has a name of its own, since the release's rules name every view file
$(ECO2_CLUSTER)/views.stamp: $(ECO2_CLUSTER)/$(ECO2_CLUSTER_STAGE).odb flow/cluster/views_abstract.tcl \
    flow/cluster/views_liberty.tcl $(CLUSTER_FLOW_COMMON) $(ECO2_CLUSTER_SETTINGS) $(ECO2_CLUSTER_NETLIST)
	rm -rf $(ECO2_CLUSTER)/views
	$(MAKE) $(ECO2_CLUSTER_VARIABLES) $(foreach file,$(ECO2_CLUSTER_FINAL),-o $(file)) cluster-views
	touch $@

eco2-cluster-views: $(ECO2_CLUSTER)/views.stamp

# masks that differ from release 1.3's, in the merged GDS and in the cluster's own layout
# merged with release 1.3's tile; V4 and every layer above it must be equal in both; the
# comparison is made around each cell's differences, since the whole cluster flattened takes
# over half an hour a GDS
ECO2_CLUSTER_FROZEN_LAYERS = V4 M5 V5 M6 V6 M7 V7 M8 V8 M9

$(ECO2_CLUSTER)/reports/masks.rpt: flow/eco2/mask_compare.py $(ECO2_CLUSTER)/cst_cluster.gds $(ECO2_CLUSTER)/release.sha256
	$(PYTHON) flow/eco2/mask_compare.py $(ECO2_RELEASE_CLUSTER)/cst_cluster.gds $(ECO2_CLUSTER)/cst_cluster.gds \
	  --top cst_cluster --windows --frozen $(ECO2_CLUSTER_FROZEN_LAYERS) --report $@ > $(ECO2_CLUSTER)/logs/masks.log 2>&1 \
	  || { cat $(ECO2_CLUSTER)/logs/masks.log; rm -f $@; exit 1; }
	@grep -E "^(masks|frozen)" $@

$(ECO2_SCRATCH_CLUSTER)/cst_cluster_own.gds: flow/gds.py $(ECO2_CLUSTER)/$(ECO2_CLUSTER_STAGE).odb
	@mkdir -p $(@D)
	$(PYTHON) flow/gds.py --top cst_cluster --block $(ECO2_RELEASE_TILE_LEF) $(BUILD)/cst_tile_spare/cst_tile.gds \
	  $(ECO2_CLUSTER)/$(ECO2_CLUSTER_STAGE).def $@ > $(ECO2_CLUSTER)/logs/gds_own.log 2>&1 \
	  || { tail -20 $(ECO2_CLUSTER)/logs/gds_own.log; rm -f $@; exit 1; }

$(ECO2_CLUSTER)/reports/masks_own.rpt: flow/eco2/mask_compare.py $(ECO2_SCRATCH_CLUSTER)/cst_cluster_own.gds
	$(PYTHON) flow/eco2/mask_compare.py $(ECO2_RELEASE_CLUSTER)/cst_cluster.gds $(ECO2_SCRATCH_CLUSTER)/cst_cluster_own.gds \
	  --top cst_cluster --windows --frozen $(ECO2_CLUSTER_FROZEN_LAYERS) --report $@ > $(ECO2_CLUSTER)/logs/masks_own.log 2>&1 \
	  || { cat $(ECO2_CLUSTER)/logs/masks_own.log; rm -f $@; exit 1; }
	@grep -E "^(masks|frozen)" $@

eco2-cluster-masks: $(ECO2_CLUSTER)/reports/masks.rpt $(ECO2_CLUSTER)/reports/masks_own.rpt

# the spare map after the ECO, each used spare marked
$(ECO2_CLUSTER)/spare_map.csv: scripts/spare_map.py $(ECO2_CLUSTER)/$(ECO2_CLUSTER_STAGE).odb
	$(PYTHON) scripts/spare_map.py --level cluster --over $(ECO2_CLUSTER_SETTINGS) --used $(ECO2_CLUSTER)/used_spares.txt \
	  $(ECO2_CLUSTER)/$(ECO2_CLUSTER_STAGE).def $@

eco2-cluster-spare-map: $(ECO2_CLUSTER)/spare_map.csv

# the corner of the north strip that holds both edits, with the spares and the changed nets
# marked, drawn by OpenROAD from the DEF in a GUI session
$(ECO2_CLUSTER)/8_eco_change.png: flow/cluster_eco2/picture.tcl $(ECO2_CLUSTER)/$(ECO2_CLUSTER_STAGE).odb
	@rm -f $@
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(ECO2_CLUSTER) REPORTS_DIR=$(ECO2_CLUSTER)/reports NETLIST= SDC_FILE= \
	  TILE_LEF=$(ECO2_CLUSTER_TILE_VIEWS)/cst_tile.lef TILE_VIEWS=$(ECO2_CLUSTER_TILE_VIEWS) \
	  $(OPENROAD) -gui -exit $< > $(ECO2_CLUSTER)/logs/picture.log 2>&1 || { tail -20 $(ECO2_CLUSTER)/logs/picture.log; exit 1; }
	@test -s $@ || { tail -20 $(ECO2_CLUSTER)/logs/picture.log; exit 1; }

runs/cst_cluster_eco2.png: $(ECO2_CLUSTER)/8_eco_change.png
	cp $< $@

eco2-cluster-picture: runs/cst_cluster_eco2.png

eco2-cluster-build: spare-cluster-build eco2-tile-build
	$(BUILD_MAKE) $(ECO2_CLUSTER_NETLIST) $(ECO2_CLUSTER)/cst_cluster.gds eco2-cluster-views eco2-cluster-masks \
	  eco2-cluster-spare-map $(ECO2)/start/cst_cluster.odb
