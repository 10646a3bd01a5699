# synthesis, layout, simulation and equivalence tools

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= laypnr
POPPY ?= poppy

SYNTH_VERSION := $(shell $(GATESYN) --version 2>/dev/null)

# libraries
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_NLDM = $(ASAP7_DIR)/lib/NLDM
SYNTH_VT ?= RVT LVT
SYNTH_LIB_GROUPS = INVBUF_%_SS_nldm_220122 SIMPLE_%_SS_nldm_211120 AO_%_SS_nldm_211120 OA_%_SS_nldm_211120 SEQ_%_SS_nldm_220123
SLOW_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach group,$(SYNTH_LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt),$(group)).lib))
SYNTH_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,$(SYNTH_VT),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)

# two makes may write the same library at once, so each writes a file of its own and moves it
# into place
$(LIB_DIR)/%.lib: $(ASAP7_NLDM)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.part.$$$$ && mv $@.part.$$$$ $@

$(LIB_DIR)/%.lib: $(ASAP7_NLDM)/%.lib
	@mkdir -p $(@D)
	cp $< $@.part.$$$$ && mv $@.part.$$$$ $@

# the platform's own dont-use list, and the flops without a scan twin
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

SYNTH_ENV = SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_RC="$(ASAP7_DIR)/setRC.tcl" \
            SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(THREADS) SIGNOFF_MODE=func

# tile and cluster
# both write into the folder named by the shell variable run
SYNTHESIZE_TILE = $(SYNTH_ENV) SYNTH_SDC=$(TILE_SDC) SYNTH_DIR=$$run \
    $(GATESYN) tools/synth_tile.tcl $(TILE_RTL) > $$run/synth.log 2>&1
SYNTHESIZE_CLUSTER = $(SYNTH_ENV) SYNTH_SDC=$(CLUSTER_SDC) SYNTH_DIR=$$run SYNTH_TILE_LIB=$(TILE_LIB) \
    $(GATESYN) tools/synth_cluster.tcl $(TILE_RTL) $(CLUSTER_RTL) > $$run/synth.log 2>&1

# the cells, area and slack that a run ends with
SYNTH_SUMMARY = grep -h "FLOW-040"

# equivalence of a tile netlist against the RTL
EQUIVALENCE_TILE = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQUIVALENCE_LIBS="$(SLOW_LIBS)" EQUIVALENCE_THREADS=$(THREADS) \
    tclsh tools/eqcheck_tile.tcl

# layout stages run as scripts of the router, one session a stage
# each level's layout runs on a pinned thread count, so that its results repeat exactly
LAYOUT_THREADS ?= $(THREADS)
ROUTER_RUN = $(LAYPNR) -threads $(LAYOUT_THREADS) -exit
