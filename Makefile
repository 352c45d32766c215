# issue_scheduler

BUILD ?= build/flow
THREADS ?= 6
FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
SIGNOFF ?= signoff

export BUILD THREADS FLOW_HOME
export TMPDIR := /tmp

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

SETTINGS := flow/settings.tcl
LOAD := flow/load.tcl $(SETTINGS)
SDC := constraints/func.sdc constraints/shift.sdc
SENSOR_VIEWS := views/droop_sensor.lef views/droop_sensor_ss.lib views/droop_sensor_ff.lib
STAMP = $(PYTHON) flow/stamp.py
OPENROAD_STAGE = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit -log $(BUILD)/logs/$(1).log flow/$(1).tcl

.DELETE_ON_ERROR:
.PHONY: picture all synth floorplan macros pdn taps scan gpl stitch place \
	ci ci-flow check-floorplan check-floorplan-bad early signoff-ci clean FORCE

all: place

# Stage targets
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
macros: $(BUILD)/3_macros.odb
pdn: $(BUILD)/4_pdn.odb
taps: $(BUILD)/5_taps.odb
scan: $(BUILD)/6_scan.odb
gpl: $(BUILD)/7_gpl.odb
stitch: $(BUILD)/8_stitch.odb
place: $(BUILD)/9_place.odb

$(BUILD)/logs $(BUILD)/reports:
	mkdir -p $@

# A stage reruns only when the content of one of its inputs changes
$(BUILD)/1_synth.inputs: FORCE | $(BUILD)/logs $(BUILD)/reports
	@$(STAMP) $@ flow/1_synth.tcl flow/abc.script $(SETTINGS) $(RTL_FILES)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.inputs
	$(YOSYS) -q -c flow/1_synth.tcl -l $(BUILD)/logs/1_synth.log

$(BUILD)/2_floorplan.inputs: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ flow/2_floorplan.tcl flow/pins.tcl $(LOAD) $(SENSOR_VIEWS) $<

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.inputs
	$(call OPENROAD_STAGE,2_floorplan)

$(BUILD)/3_macros.inputs: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ flow/3_macros.tcl $(LOAD) $<

$(BUILD)/3_macros.odb: $(BUILD)/3_macros.inputs
	$(call OPENROAD_STAGE,3_macros)

$(BUILD)/4_pdn.inputs: $(BUILD)/3_macros.odb FORCE
	@$(STAMP) $@ flow/4_pdn.tcl $(LOAD) $<

$(BUILD)/4_pdn.odb: $(BUILD)/4_pdn.inputs
	$(call OPENROAD_STAGE,4_pdn)

$(BUILD)/5_taps.inputs: $(BUILD)/4_pdn.odb FORCE
	@$(STAMP) $@ flow/5_taps.tcl $(LOAD) $<

$(BUILD)/5_taps.odb: $(BUILD)/5_taps.inputs
	$(call OPENROAD_STAGE,5_taps)

$(BUILD)/6_scan.inputs: $(BUILD)/5_taps.odb FORCE
	@$(STAMP) $@ flow/6_scan.tcl $(LOAD) $<

$(BUILD)/6_scan.odb: $(BUILD)/6_scan.inputs
	$(call OPENROAD_STAGE,6_scan)

$(BUILD)/7_gpl.inputs: $(BUILD)/6_scan.odb FORCE
	@$(STAMP) $@ flow/7_gpl.tcl $(LOAD) $(SDC) $(SENSOR_VIEWS) $<

$(BUILD)/7_gpl.odb: $(BUILD)/7_gpl.inputs
	$(call OPENROAD_STAGE,7_gpl)

$(BUILD)/8_stitch.inputs: $(BUILD)/7_gpl.odb FORCE
	@$(STAMP) $@ flow/8_stitch.tcl $(LOAD) $(SDC) $(SENSOR_VIEWS) $<

$(BUILD)/8_stitch.odb: $(BUILD)/8_stitch.inputs
	$(call OPENROAD_STAGE,8_stitch)

$(BUILD)/9_place.inputs: $(BUILD)/8_stitch.odb FORCE
	@$(STAMP) $@ flow/9_place.tcl $(LOAD) $(SDC) $(SENSOR_VIEWS) $<

$(BUILD)/9_place.odb: $(BUILD)/9_place.inputs
	$(call OPENROAD_STAGE,9_place)

# Floorplan and scan targets on the stitched placement
CHECK_FLOORPLAN = $(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py \
	--scan $(BUILD)/6_scan.odb --placed $(BUILD)/8_stitch.odb --chains $(BUILD)/chains

check-floorplan: $(BUILD)/8_stitch.odb
	$(CHECK_FLOORPLAN) --settings $(SETTINGS)

# The bad case must fail, and this target passes only when it does
check-floorplan-bad: $(BUILD)/8_stitch.odb
	@if $(CHECK_FLOORPLAN) --settings tests/cases/floorplan_bad_settings.tcl; then \
		echo "check-floorplan-bad: the check passed a bad settings file"; exit 1; \
	else \
		echo "check-floorplan-bad: the check failed as it must"; \
	fi

ci-flow: gpl check-floorplan

early: $(BUILD)/8_stitch.odb
	$(SIGNOFF) run signoff/issue_scheduler.toml --early $(BUILD)/8_stitch.odb

signoff-ci:
	$(SIGNOFF) run signoff/issue_scheduler.toml --only lock,design,bench

# The test command: every check that CI runs, with a summary line
ci:
	bash tests/run_ci.sh

# Layout picture of the placed block
PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef,$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef,views/droop_sensor.lef

picture: $(BUILD)/9_place.odb
	STAGE_ODB=$< STAGE_DEF=$(BUILD)/9_place.def $(OPENROAD) -no_init -no_splash -exit scripts/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd def=$(BUILD)/9_place.def -rd lefs=$(PICTURE_LEFS) -rd out=runs/placed.png

clean:
	rm -rf $(BUILD)

FORCE:
