# ----------------------------------------------------------------------------
# backend.mk : clock tree, routing, layout and hand-off views
# ----------------------------------------------------------------------------
#
# Stage          target  checkpoint in $(BUILD_DIR)          script
# clock tree     cts     7_cts.odb                           flow/cts.tcl
# global route   grt     8_grt.odb                           flow/grt.tcl
# detail route   route   9_route.odb                         flow/route.tcl
# final          final   10_final.odb .def .v .sdc .spef     flow/final.tcl
# layout         gds     10_final.gds                        flow/gds.py
# ECO round      eco     11_eco.odb .def .v .spef .gds       flow/eco.tcl, flow/eco_slew.tcl
# hand-off       views   views/                              flow/views.tcl
#
# The views come from VIEW_STAGE, which is the signed-off stage unless given.

KLAYOUT       ?= klayout
DESIGN_TOP    ?= shp_top
MACRO_LEF     := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

# The signed-off database: the ECO round on the final layout, or a
# metal-only change on a released one
ifneq ($(filter meco,$(MAKECMDGOALS)),)
SIGNOFF_STAGE := 12_meco
endif
SIGNOFF_STAGE ?= 11_eco
VIEW_STAGE    ?= $(SIGNOFF_STAGE)
VIEW_DIR      := $(BUILD_DIR)/views
VIEW_DB       := $(BUILD_DIR)/$(VIEW_STAGE)

VIEW_MODELS := $(addprefix $(VIEW_DIR)/$(DESIGN_TOP), .lef _ss.lib _ff.lib _shift_ss.lib _shift_ff.lib)
VIEWS := $(VIEW_MODELS) \
         $(addprefix $(VIEW_DIR)/$(DESIGN_TOP), .gds .v _ss.spef _ff.spef) \
         $(foreach mode,func shift,$(foreach corner,ss ff,$(VIEW_DIR)/$(DESIGN_TOP)_$(mode)_$(corner).sdc)) \
         $(foreach corner,ss ff,$(VIEW_DIR)/$(DESIGN_TOP)_func_1000_$(corner).sdc) \
         $(addprefix $(VIEW_DIR)/constraints/,$(notdir $(CONSTRAINTS))) \
         $(VIEW_DIR)/stage_table.rst $(VIEW_DIR)/fanout.txt $(VIEW_DIR)/$(DESIGN_TOP)_spares.txt

# The timing models are written by these as well as flow/views.tcl.
MODEL_SCRIPTS := flow/timing_model.tcl scripts/port_timing.tcl scripts/model_top.tcl \
                 scripts/timing_session.tcl constraints/scan_enable.tcl

.PHONY: cts grt route final gds eco views view-check lef-compare

cts:   $(BUILD_DIR)/7_cts.odb
grt:   $(BUILD_DIR)/8_grt.odb
route: $(BUILD_DIR)/9_route.odb
final: $(BUILD_DIR)/10_final.odb
gds:   $(BUILD_DIR)/10_final.gds
eco:   $(BUILD_DIR)/11_eco.gds
views: $(VIEWS)

$(BUILD_DIR)/hash/cts.md5:   flow/cts.tcl flow/common.tcl $(FLOW_COMMON) $(CONSTRAINTS)
$(BUILD_DIR)/hash/grt.md5:   flow/grt.tcl flow/common.tcl $(FLOW_COMMON) $(CONSTRAINTS)
$(BUILD_DIR)/hash/route.md5: flow/route.tcl flow/common.tcl $(FLOW_COMMON)
$(BUILD_DIR)/hash/final.md5: flow/final.tcl flow/common.tcl $(FLOW_COMMON) $(CONSTRAINTS)
$(BUILD_DIR)/hash/gds.md5:   flow/gds.py
$(BUILD_DIR)/hash/eco.md5:   flow/eco.tcl flow/eco_slew.tcl flow/eco_route.tcl flow/common.tcl $(FLOW_COMMON) $(CONSTRAINTS)
$(BUILD_DIR)/hash/views.md5: flow/views.tcl flow/common.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(MODEL_SCRIPTS)

# The LEF and Liberty headers name the last commit of the design's inputs, so
# a commit or an uncommitted change there writes them again.
$(BUILD_DIR)/hash/commit.txt: FORCE
	@mkdir -p $(@D)
	@{ git log -1 --format=%h -- rtl flow constraints; git status --porcelain -- rtl flow constraints; } > $@.new 2>&1 || true
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

$(BUILD_DIR)/7_cts.odb: $(BUILD_DIR)/6_spares.odb $(BUILD_DIR)/hash/cts.md5
	$(TIMED) $(OPENROAD_RUN) flow/cts.tcl > $(BUILD_DIR)/logs/7_cts.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/7_cts.log; exit 1; }

$(BUILD_DIR)/8_grt.odb: $(BUILD_DIR)/7_cts.odb $(BUILD_DIR)/hash/grt.md5
	$(TIMED) $(OPENROAD_RUN) flow/grt.tcl > $(BUILD_DIR)/logs/8_grt.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/8_grt.log; exit 1; }

$(BUILD_DIR)/9_route.odb: $(BUILD_DIR)/8_grt.odb $(BUILD_DIR)/hash/route.md5
	$(TIMED) $(OPENROAD_RUN) flow/route.tcl > $(BUILD_DIR)/logs/9_route.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/9_route.log; exit 1; }

# ----------------------------------------------------------------------------
# Final database and ECO round
# ----------------------------------------------------------------------------

# Both scripts write their database ahead of extraction and reports, so a
# failure afterwards removes it to keep make from taking it as built.
FINAL_FILES := $(addprefix $(BUILD_DIR)/10_final, .odb .def .v .sdc .spef)
ECO_FILES   := $(addprefix $(BUILD_DIR)/11_eco, .odb .def .v .spef)

$(FINAL_FILES) &: $(BUILD_DIR)/9_route.odb $(BUILD_DIR)/hash/final.md5
	$(TIMED) $(OPENROAD_RUN) flow/final.tcl > $(BUILD_DIR)/logs/10_final.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/10_final.log; rm -f $(FINAL_FILES); exit 1; }

$(ECO_FILES) &: $(BUILD_DIR)/10_final.odb $(BUILD_DIR)/10_final.spef $(BUILD_DIR)/hash/eco.md5
	$(TIMED) $(OPENROAD_RUN) flow/eco.tcl > $(BUILD_DIR)/logs/11_eco.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/11_eco.log; rm -f $(ECO_FILES); exit 1; }
	$(TIMED) $(OPENROAD_RUN) flow/eco_slew.tcl > $(BUILD_DIR)/logs/11_eco_slew.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/11_eco_slew.log; rm -f $(ECO_FILES); exit 1; }

# ----------------------------------------------------------------------------
# Metal-only ECO
# ----------------------------------------------------------------------------

# A released routed database is copied into a build folder of its own, and
# the change script reconnects spares there. Cells, fill and places stay, and
# the GDS and views are written again:
#   make meco BUILD_DIR=build/eco ECO_START=build/shp/11_eco ECO_CHANGE=tests/eco/change.tcl
ECO_START  ?= build/shp/11_eco
ECO_CHANGE ?=
MECO_FILES := $(addprefix $(BUILD_DIR)/12_meco, .odb .def .v .spef)

.PHONY: meco
meco: $(BUILD_DIR)/12_meco.gds $(VIEWS)

$(BUILD_DIR)/meco_start.%: $(ECO_START).%
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	cp $< $@

$(BUILD_DIR)/hash/meco.md5: flow/metal_eco.tcl flow/eco_route.tcl flow/spare_cells.tcl flow/common.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(ECO_CHANGE)

$(MECO_FILES) &: $(BUILD_DIR)/meco_start.odb $(BUILD_DIR)/meco_start.spef $(BUILD_DIR)/hash/meco.md5 $(LIBS)
	@test -n "$(ECO_CHANGE)" || { echo "ECO_CHANGE names no change script"; exit 1; }
	ECO_CHANGE=$(ECO_CHANGE) $(TIMED) $(OPENROAD_RUN) flow/metal_eco.tcl > $(BUILD_DIR)/logs/12_meco.log 2>&1 \
	    || { tail -30 $(BUILD_DIR)/logs/12_meco.log; rm -f $(MECO_FILES); exit 1; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

$(BUILD_DIR)/%.gds: $(BUILD_DIR)/%.def $(BUILD_DIR)/hash/gds.md5
	$(TIMED) $(KLAYOUT) -zz -r flow/gds.py -rd design=$(DESIGN_TOP) -rd in_def=$< -rd out_gds=$@ \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 -rd macro_lefs="$(MACRO_LEF)" \
	    > $(BUILD_DIR)/logs/$*_gds.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/$*_gds.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEW_RUN := VIEW_STAGE=$(VIEW_STAGE) $(TIMED) $(OPENROAD_RUN) flow/views.tcl

# One session a corner and mode for the timing models, one for the abstract,
# and one a mode and corner for the constraints.
$(VIEW_DIR)/$(DESIGN_TOP).lef: $(VIEW_DB).odb $(BUILD_DIR)/hash/views.md5 $(BUILD_DIR)/hash/commit.txt
	VIEW_CORNER=slow $(VIEW_RUN) > $(BUILD_DIR)/logs/views_lef.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/views_lef.log; rm -f $@; exit 1; }

# corner tag, corner, mode
MODEL_SPECS := ss:slow:func ff:fast:func shift_ss:slow:shift shift_ff:fast:shift

define model_rule
$$(VIEW_DIR)/$$(DESIGN_TOP)_$(word 1,$(subst :, ,$(1))).lib: $$(VIEW_DB).odb $$(VIEW_DB).spef $$(BUILD_DIR)/hash/views.md5 $$(BUILD_DIR)/hash/commit.txt
	VIEW_CORNER=$(word 2,$(subst :, ,$(1))) VIEW_MODEL=$(word 3,$(subst :, ,$(1))) $$(VIEW_RUN) > $$(BUILD_DIR)/logs/views_$(word 1,$(subst :, ,$(1))).log 2>&1 || { tail -30 $$(BUILD_DIR)/logs/views_$(word 1,$(subst :, ,$(1))).log; rm -f $$@; exit 1; }
endef
$(foreach spec,$(MODEL_SPECS),$(eval $(call model_rule,$(spec))))

# The 1.0 GHz grade's functional constraints, from the same layout
$(VIEW_DIR)/$(DESIGN_TOP)_func_1000_ss.sdc: $(VIEW_DB).odb $(VIEW_DB).spef $(BUILD_DIR)/hash/views.md5 scripts/timing_session.tcl
	CORE_PERIOD_PS=1000 VIEW_CORNER=slow VIEW_MODE=func $(VIEW_RUN) > $(BUILD_DIR)/logs/views_func_1000_ss.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/views_func_1000_ss.log; rm -f $@; exit 1; }

$(VIEW_DIR)/$(DESIGN_TOP)_func_1000_ff.sdc: $(VIEW_DB).odb $(VIEW_DB).spef $(BUILD_DIR)/hash/views.md5 scripts/timing_session.tcl
	CORE_PERIOD_PS=1000 VIEW_CORNER=fast VIEW_MODE=func $(VIEW_RUN) > $(BUILD_DIR)/logs/views_func_1000_ff.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/views_func_1000_ff.log; rm -f $@; exit 1; }

$(VIEW_DIR)/$(DESIGN_TOP)_%_ss.sdc: $(VIEW_DB).odb $(VIEW_DB).spef $(BUILD_DIR)/hash/views.md5 scripts/timing_session.tcl
	VIEW_CORNER=slow VIEW_MODE=$* $(VIEW_RUN) > $(BUILD_DIR)/logs/views_$*_ss.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/views_$*_ss.log; rm -f $@; exit 1; }

$(VIEW_DIR)/$(DESIGN_TOP)_%_ff.sdc: $(VIEW_DB).odb $(VIEW_DB).spef $(BUILD_DIR)/hash/views.md5 scripts/timing_session.tcl
	VIEW_CORNER=fast VIEW_MODE=$* $(VIEW_RUN) > $(BUILD_DIR)/logs/views_$*_ff.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/views_$*_ff.log; rm -f $@; exit 1; }

# ASAP7 has one set of extraction rules, so both corners take the stage's own
# extraction.
$(VIEW_DIR)/$(DESIGN_TOP)_%.spef: $(VIEW_DB).spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(DESIGN_TOP).gds: $(VIEW_DB).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(DESIGN_TOP).v: $(VIEW_DB).v
	@mkdir -p $(@D)
	cp $< $@

# The source constraints, which resolve each port budget when they are read
$(VIEW_DIR)/constraints/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/stage_table.rst: $(VIEW_DB).odb $(VIEW_DB).spef scripts/stage_table.tcl scripts/stages.txt scripts/timing_session.tcl
	@mkdir -p $(@D)
	ODB=$(VIEW_DB).odb SPEF_SS=$(VIEW_DB).spef OUT=$@ $(OPENROAD_RUN) scripts/stage_table.tcl > $(BUILD_DIR)/logs/views_stage_table.log 2>&1 \
	    || { tail -30 $(BUILD_DIR)/logs/views_stage_table.log; rm -f $@; exit 1; }

$(VIEW_DIR)/fanout.txt: $(VIEW_DB).odb scripts/fanout.tcl scripts/distributions.txt
	@mkdir -p $(@D)
	ODB=$(VIEW_DB).odb $(OPENROAD_RUN) scripts/fanout.tcl > $@.new 2>&1 || { tail -30 $@.new; exit 1; }
	mv $@.new $@

# Spare cells with their places and clusters, for a later metal-only ECO. After
# one, the reach of the spares left is reported and not judged.
SPARE_REACH := $(if $(filter 12_meco,$(VIEW_STAGE)),report,judged)
$(VIEW_DIR)/$(DESIGN_TOP)_spares.txt: $(VIEW_DB).odb scripts/spare_report.tcl flow/spare_cells.tcl
	@mkdir -p $(@D)
	ODB=$(VIEW_DB).odb LIST=$@.new REACH=$(SPARE_REACH) $(OPENROAD_RUN) scripts/spare_report.tcl > $(BUILD_DIR)/logs/views_spares.log 2>&1 \
	    || { tail -30 $(BUILD_DIR)/logs/views_spares.log; rm -f $@.new; exit 1; }
	mv $@.new $@

# ----------------------------------------------------------------------------
# View check
# ----------------------------------------------------------------------------

# The LEF and every Liberty model as a macro in an empty top, against flat
# timing of the signed-off stage, every port, both modes and both corners.
view-check: $(VIEW_MODELS)
	VIEW_DIR=$(VIEW_DIR) ODB=$(VIEW_DB).odb SPEF=$(VIEW_DB).spef $(OPENROAD_RUN) scripts/view_check.tcl

# ----------------------------------------------------------------------------
# Footprint check
# ----------------------------------------------------------------------------

# Die, outline and every pin of the LEF must stay those of release 1.0.1, so
# the chip floorplan takes the new abstract unchanged. Obstructions may differ.
FOOTPRINT_RELEASE ?= 09277db
FOOTPRINT_LEF     := $(VIEW_DIR)/$(DESIGN_TOP)_1.0.1.lef

lef-compare: $(VIEW_DIR)/$(DESIGN_TOP).lef
	@mkdir -p $(VIEW_DIR)
	git show $(FOOTPRINT_RELEASE):views/$(DESIGN_TOP).lef > $(FOOTPRINT_LEF) || { rm -f $(FOOTPRINT_LEF); exit 1; }
	python3 scripts/lef_compare.py $(FOOTPRINT_LEF) $(VIEW_DIR)/$(DESIGN_TOP).lef
