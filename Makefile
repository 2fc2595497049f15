# ----------------------------------------------------------------------------
# Makefile : build targets of shp_top
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME   ?= /opt/orfs/flow
BUILD_DIR   ?= build/shp
RTL_DIR     ?= rtl
YOSYS       ?= yosys
OPENROAD    ?= openroad

export FLOW_HOME BUILD_DIR RTL_DIR
export YOSYS_MAX_THREADS := 8

.PHONY: FORCE

# ----------------------------------------------------------------------------
# Implementation flow
# ----------------------------------------------------------------------------
#
# Stage        target     checkpoint in $(BUILD_DIR)   script
# synthesis    synth      1_synth.v                    flow/synth.tcl
# scan flops   scan       2_scan.odb                   flow/scan_swap.tcl
# floorplan    floorplan  3_floorplan.odb              flow/floorplan.tcl
# power grid   pdn        4_pdn.odb                    flow/pdn.tcl
# global place gpl        5_gpl.odb (chains stitched)  flow/global_place.tcl
# placement    place      6_place.odb                  flow/detail_place.tcl
# spare cells  spares     6_spares.odb                 flow/spares.tcl
#
# Reports go to $(BUILD_DIR)/reports and logs to $(BUILD_DIR)/logs. Each stage
# depends on a hash of its scripts, the settings and the sources, so a file
# that is touched but not changed rebuilds nothing.

PLATFORM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_NAMES     := $(foreach threshold,LVT SLVT RVT,$(foreach corner,SS FF, \
                   asap7sc7p5t_AO_$(threshold)_$(corner)_nldm_211120.lib \
                   asap7sc7p5t_INVBUF_$(threshold)_$(corner)_nldm_220122.lib \
                   asap7sc7p5t_OA_$(threshold)_$(corner)_nldm_211120.lib \
                   asap7sc7p5t_SIMPLE_$(threshold)_$(corner)_nldm_211120.lib \
                   asap7sc7p5t_SEQ_$(threshold)_$(corner)_nldm_220123.lib))
LIBS          := $(addprefix $(BUILD_DIR)/lib/,$(LIB_NAMES))

RTL_FILES     := $(sort $(wildcard $(RTL_DIR)/*.sv))
FLOW_COMMON   := flow/settings.tcl
OPENROAD_RUN  := $(OPENROAD) -no_init -no_splash -exit
TIMED         := /usr/bin/time -f "%C: %e s, %M KB" -a -o $(BUILD_DIR)/logs/times.txt
CONSTRAINTS   := constraints/func.sdc constraints/shift.sdc constraints/shp_ports.tcl

.PHONY: synth scan floorplan pdn gpl place spares check-floorplan clean-flow

synth:     $(BUILD_DIR)/1_synth.v
scan:      $(BUILD_DIR)/2_scan.odb
floorplan: $(BUILD_DIR)/3_floorplan.odb
pdn:       $(BUILD_DIR)/4_pdn.odb
gpl:       $(BUILD_DIR)/5_gpl.odb
place:     $(BUILD_DIR)/6_place.odb
spares:    $(BUILD_DIR)/6_spares.odb

# Content hash of a stage's inputs, rewritten only when it changes.
$(BUILD_DIR)/hash/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD_DIR)/hash/synth.md5:     flow/synth.tcl $(FLOW_COMMON) $(RTL_FILES)
$(BUILD_DIR)/hash/scan.md5:      flow/scan_swap.tcl flow/common.tcl $(FLOW_COMMON)
$(BUILD_DIR)/hash/floorplan.md5: flow/floorplan.tcl flow/pins.tcl flow/common.tcl $(FLOW_COMMON) $(CONSTRAINTS)
$(BUILD_DIR)/hash/pdn.md5:       flow/pdn.tcl flow/common.tcl $(FLOW_COMMON)
$(BUILD_DIR)/hash/gpl.md5:       flow/global_place.tcl flow/common.tcl $(FLOW_COMMON) $(CONSTRAINTS)
$(BUILD_DIR)/hash/place.md5:     flow/detail_place.tcl flow/common.tcl $(FLOW_COMMON) $(CONSTRAINTS)
$(BUILD_DIR)/hash/spares.md5:    flow/spares.tcl flow/spare_cells.tcl flow/common.tcl $(FLOW_COMMON)

# The kit's Liberty files are unpacked at run time, never copied into the tree.
$(BUILD_DIR)/lib/%.lib:
	@mkdir -p $(@D)
	if [ -f $(PLATFORM_LIBS)/$*.lib.gz ]; then gunzip -c $(PLATFORM_LIBS)/$*.lib.gz > $@; \
	else cp $(PLATFORM_LIBS)/$*.lib $@; fi

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/hash/synth.md5 $(LIBS)
	@mkdir -p $(BUILD_DIR)/logs
	$(TIMED) $(YOSYS) -c flow/synth.tcl > $(BUILD_DIR)/logs/1_synth.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/1_synth.log; exit 1; }

$(BUILD_DIR)/2_scan.odb: $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/hash/scan.md5
	$(TIMED) $(OPENROAD_RUN) flow/scan_swap.tcl > $(BUILD_DIR)/logs/2_scan.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/2_scan.log; exit 1; }

$(BUILD_DIR)/3_floorplan.odb: $(BUILD_DIR)/2_scan.odb $(BUILD_DIR)/hash/floorplan.md5
	$(TIMED) $(OPENROAD_RUN) flow/floorplan.tcl > $(BUILD_DIR)/logs/3_floorplan.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/3_floorplan.log; exit 1; }

$(BUILD_DIR)/4_pdn.odb: $(BUILD_DIR)/3_floorplan.odb $(BUILD_DIR)/hash/pdn.md5
	$(TIMED) $(OPENROAD_RUN) flow/pdn.tcl > $(BUILD_DIR)/logs/4_pdn.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/4_pdn.log; exit 1; }

$(BUILD_DIR)/5_gpl.odb: $(BUILD_DIR)/4_pdn.odb $(BUILD_DIR)/hash/gpl.md5
	$(TIMED) $(OPENROAD_RUN) flow/global_place.tcl > $(BUILD_DIR)/logs/5_gpl.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/5_gpl.log; exit 1; }

$(BUILD_DIR)/6_place.odb: $(BUILD_DIR)/5_gpl.odb $(BUILD_DIR)/hash/place.md5
	$(TIMED) $(OPENROAD_RUN) flow/detail_place.tcl > $(BUILD_DIR)/logs/6_place.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/6_place.log; exit 1; }

$(BUILD_DIR)/6_spares.odb: $(BUILD_DIR)/6_place.odb $(BUILD_DIR)/hash/spares.md5
	$(TIMED) $(OPENROAD_RUN) flow/spares.tcl > $(BUILD_DIR)/logs/6_spares.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/6_spares.log; exit 1; }

# Floorplan and scan targets, held against the globally placed database, in
# which only taps and scan chains have been added to the synthesized cells.
CHECK_ODB ?= $(BUILD_DIR)/5_gpl.odb

check-floorplan: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD_RUN) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(BUILD_DIR)

# Clock tree, routing, layout and hand-off views
include flow/backend.mk

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------

SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 8

.PHONY: model-test lane-test reset-sim grade-test outcome-test both-resets-test refusal-test bench ci

model-test:
	python3 -m pytest -q model

lane-test:
	bash tests/lane/run.sh

reset-sim:
	bash tests/reset/run.sh

# Resets and configuration at the grade's own clocks, 909 ps and 1,000 ps
# against a 2.5 ns fabric clock
grade-test:
	bash tests/grade/run.sh

# Outcomes of the resets at the ports, both grades, 8 and 7 lanes
outcome-test:
	bash tests/outcomes/run.sh

# AHB transfers under a fabric reset and under both resets, at the ports only
both-resets-test:
	bash tests/both_resets/run.sh

# AHB writes that meet both resets, refused or landed, never lost with OKAY
refusal-test:
	bash tests/refusal/run.sh

bench:
	$(SIGNOFF) run signoff/shp_1100.toml --only lock,design,bench --out build/signoff/bench_1100 -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/shp.toml --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_CORES)

# The checks of every landing, with a closing count of passed and failed steps
ci:
	bash .ci/steps.sh


# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# SIGNOFF_STAGE is set with the views in flow/backend.mk. The views are built
# ahead of the run, because the sign-off command compares the committed LEF
# and Liberty with them. Extra flags go to the command (--release, --record).
SIGNOFF_FLAGS ?=

ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ifneq ($(VIEW_STAGE),$(SIGNOFF_STAGE))
$(error VIEW_STAGE $(VIEW_STAGE) is not the signed-off stage $(SIGNOFF_STAGE))
endif
endif

.PHONY: signoff

signoff: $(BUILD_DIR)/$(SIGNOFF_STAGE).gds $(BUILD_DIR)/$(SIGNOFF_STAGE).odb $(VIEWS)
	SIGNOFF_CORES=$(SIGNOFF_CORES) bash flow/signoff.sh $(BUILD_DIR) $(SIGNOFF_STAGE) $(SIGNOFF_FLAGS)
