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
LOAD_ROUTE := $(LOAD) flow/settings_route.tcl
SDC := constraints/func.sdc constraints/shift.sdc
SENSOR_VIEWS := views/droop_sensor.lef views/droop_sensor_ss.lib views/droop_sensor_ff.lib
STAMP = $(PYTHON) flow/stamp.py
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
TECH_LEF = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS = $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS = $(PLATFORM_LEF)/fakeregfile_32x46.lef views/droop_sensor.lef
PYTHON_EXE ?= python3
OPENROAD_STAGE = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit -log $(BUILD)/logs/$(1).log flow/$(1).tcl

.DELETE_ON_ERROR:
.PHONY: picture all synth floorplan macros pdn taps scan gpl stitch place cts grt route vt-swap eco final gds views \
	views-test views-test-bad views-tables \
	ci ci-flow check-floorplan check-floorplan-bad early signoff signoff-ci check-slvt check-sensor report-clock \
	check-ir-sensor check-throttle check-fill bank-placement check-scripts-bad scan-sim reset-x picture-routed drop-map clean FORCE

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
cts: $(BUILD)/10_cts.odb
grt: $(BUILD)/11_grt.odb
route: $(BUILD)/12_route.odb
vt-swap: $(BUILD)/13_vt_swap.odb
eco: $(BUILD)/13_eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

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
	@$(STAMP) $@ flow/3_macros.tcl flow/bank_regions.tcl $(LOAD) $<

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
	@$(STAMP) $@ flow/7_gpl.tcl flow/bank_regions.tcl $(LOAD) $(SDC) $(SENSOR_VIEWS) $<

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

$(BUILD)/10_cts.inputs: $(BUILD)/9_place.odb FORCE
	@$(STAMP) $@ flow/10_cts.tcl flow/restitch.tcl flow/report_input_hold.tcl $(LOAD_ROUTE) $(SDC) $(SENSOR_VIEWS) $<

$(BUILD)/10_cts.odb: $(BUILD)/10_cts.inputs
	$(call OPENROAD_STAGE,10_cts)

$(BUILD)/11_grt.inputs: $(BUILD)/10_cts.odb FORCE
	@$(STAMP) $@ flow/11_grt.tcl $(LOAD_ROUTE) $(SDC) $(SENSOR_VIEWS) $<

$(BUILD)/11_grt.odb: $(BUILD)/11_grt.inputs
	$(call OPENROAD_STAGE,11_grt)

$(BUILD)/12_route.inputs: $(BUILD)/11_grt.odb FORCE
	@$(STAMP) $@ flow/12_route.tcl $(LOAD_ROUTE) $<

$(BUILD)/12_route.odb: $(BUILD)/12_route.inputs
	$(call OPENROAD_STAGE,12_route)

$(BUILD)/13_extract.inputs: $(BUILD)/12_route.odb FORCE
	@$(STAMP) $@ flow/13_extract.tcl $(LOAD_ROUTE) $<

$(BUILD)/12_route.spef: $(BUILD)/13_extract.inputs
	$(call OPENROAD_STAGE,13_extract)

$(BUILD)/13_vt_swap.inputs: $(BUILD)/12_route.odb $(BUILD)/12_route.spef FORCE
	@$(STAMP) $@ flow/13_vt_swap.tcl flow/report_routed.tcl $(LOAD_ROUTE) $(SDC) $(SENSOR_VIEWS) $< $(BUILD)/12_route.spef

$(BUILD)/13_vt_swap.odb: $(BUILD)/13_vt_swap.inputs
	$(call OPENROAD_STAGE,13_vt_swap)

# Routing ECO for changes that add or resize cells, outside the chain
$(BUILD)/13_eco.inputs: $(BUILD)/12_route.odb $(BUILD)/12_route.spef FORCE
	@$(STAMP) $@ flow/13_eco.sh flow/13_eco.tcl flow/report_routed.tcl $(LOAD_ROUTE) $(SDC) $(SENSOR_VIEWS) $< $(BUILD)/12_route.spef

$(BUILD)/13_eco.odb: $(BUILD)/13_eco.inputs
	bash flow/13_eco.sh

$(BUILD)/final.inputs: $(BUILD)/13_vt_swap.odb FORCE
	@$(STAMP) $@ flow/14_final.tcl flow/report_routed.tcl $(LOAD_ROUTE) $(SDC) $(SENSOR_VIEWS) $<

$(BUILD)/final.odb: $(BUILD)/final.inputs
	$(call OPENROAD_STAGE,14_final)

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb

# Stream the GDS with the kit's layer map
# The layer map is part of the kit's KLayout technology, whose LEF paths
# count from the DEF's folder. The payload macro and the sensor have no
# layout, so their cells stay empty.
KLAYOUT_TECH = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
GDS_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
CELL_GDS = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds \
	$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
	$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds

$(BUILD)/klayout.lyt: $(KLAYOUT_TECH)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(GDS_LEFS) --reference-dir $(BUILD)

# The DEF is written by the final stage, which make knows only by its
# database, so the stream also depends on the database.
$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeregfile_32x46|droop_sensor' klayout -zz -rd design_name=issue_scheduler \
		-rd in_def=$(BUILD)/final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/final_gds.log 2>&1 \
		|| (tail -20 $(BUILD)/logs/final_gds.log; exit 1)
	@grep -n "ERROR" $(BUILD)/logs/final_gds.log && exit 1 || echo "gds: wrote $@"

# Functional ECO on the routed layout
# The flow above builds the release from its sources. A later functional
# change is an ECO: its RTL and test change is a patch in eco/, applied to
# a copy of the sources, which is synthesized, and the ECO's scripts change
# the routed database of this build. Its later stages are the flow's own,
# run in the ECO's build folder.
ECO = build/eco
ECO_TREE = $(ECO)/tree
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCE_FOLDERS = rtl tb views tests
ECO_LIBS = $(shell echo 'source flow/settings.tcl; puts $$slow_libs' | FLOW_HOME=$(FLOW_HOME) tclsh)
ECO_RTL = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_TREE)/design.json"))["files"]))')
ECO_STAGE = BUILD=$(ECO) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit -log $(ECO)/logs/$(1).log flow/$(1).tcl
ECO_OLD = -o $(ECO)/final.odb -o $(ECO)/final.def -o $(ECO)/final.v

.PHONY: eco-tree eco-synth eco-logic eco-route eco-final eco-handoff

eco-tree: $(ECO_TREE)/design.json
eco-synth: $(ECO)/1_synth.v
eco-logic: $(ECO)/11_eco_logic.odb
eco-route: $(ECO)/12_route.odb
eco-final: $(ECO)/final.odb
eco-handoff: $(ECO)/handoff.done

# The ECO's own rules, left out of the make run below that writes its views
ifneq ($(abspath $(BUILD)),$(abspath $(ECO)))

# Patch a copy of the sources
$(ECO)/tree.inputs: FORCE
	@mkdir -p $(ECO)/logs $(ECO)/reports
	@$(STAMP) $@ design.json $(ECO_PATCHES) $$(find $(ECO_SOURCE_FOLDERS) -type f -not -path '*/__pycache__/*' | sort)

$(ECO_TREE)/design.json: $(ECO)/tree.inputs
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r $(ECO_SOURCE_FOLDERS) design.json $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do echo "eco: applying $$patch"; patch -p1 -s -d $(ECO_TREE) < $$patch || exit 1; done
	$(PYTHON) eco/tree_design.py $(ECO_TREE)

# Synthesize the patched RTL with the flow's own script
$(ECO)/1_synth.inputs: $(ECO_TREE)/design.json FORCE
	@$(STAMP) $@ flow/1_synth.tcl flow/abc.script $(SETTINGS) $(ECO)/tree.inputs

$(ECO)/1_synth.v: $(ECO)/1_synth.inputs
	BUILD=$(ECO) RTL_FILES="$(ECO_RTL)" $(YOSYS) -q -c flow/1_synth.tcl -l $(ECO)/logs/1_synth.log

# Change the logic of the routed database
$(ECO)/11_eco_logic.inputs: $(BUILD)/final.odb $(ECO)/1_synth.v FORCE
	@$(STAMP) $@ eco/eco_logic.py $(BUILD)/final.odb $(BUILD)/1_synth.v $(ECO)/1_synth.v $(BUILD)/chains_cts/*.txt

$(ECO)/11_eco_logic.odb: $(ECO)/11_eco_logic.inputs
	$(OPENROAD) -python -no_splash -exit eco/eco_logic.py --start $(BUILD)/final.odb \
		--old-netlist $(BUILD)/1_synth.v --new-netlist $(ECO)/1_synth.v --liberty $(ECO_LIBS) \
		--chains $(BUILD)/chains_cts --out $@ --work $(ECO) > $(ECO)/logs/11_eco_logic.log 2>&1 \
		|| (tail -20 $(ECO)/logs/11_eco_logic.log; exit 1)
	@grep -v "^eco_logic:   " $(ECO)/logs/11_eco_logic.log | grep "^eco_logic:"

# Route the changed nets
$(ECO)/12_route.inputs: $(ECO)/11_eco_logic.odb FORCE
	@$(STAMP) $@ eco/eco_route.tcl flow/report_routed.tcl $(LOAD_ROUTE) $(SDC) $(SENSOR_VIEWS) $< \
		$(ECO)/eco_cells.txt $(ECO)/eco_nets.txt

$(ECO)/12_route.odb: $(ECO)/12_route.inputs
	BUILD=$(ECO) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit -log $(ECO)/logs/12_eco_route.log eco/eco_route.tcl

# Extract, swap threshold voltages and fill with the flow's stages
$(ECO)/13_extract.inputs: $(ECO)/12_route.odb FORCE
	@$(STAMP) $@ flow/13_extract.tcl $(LOAD_ROUTE) $<

$(ECO)/12_route.spef: $(ECO)/13_extract.inputs
	$(call ECO_STAGE,13_extract)

$(ECO)/13_vt_swap.inputs: $(ECO)/12_route.odb $(ECO)/12_route.spef FORCE
	@$(STAMP) $@ flow/13_vt_swap.tcl flow/report_routed.tcl $(LOAD_ROUTE) $(SDC) $(SENSOR_VIEWS) $< $(ECO)/12_route.spef

$(ECO)/13_vt_swap.odb: $(ECO)/13_vt_swap.inputs
	$(call ECO_STAGE,13_vt_swap)

$(ECO)/final.inputs: $(ECO)/13_vt_swap.odb FORCE
	@$(STAMP) $@ flow/14_final.tcl flow/report_routed.tcl $(LOAD_ROUTE) $(SDC) $(SENSOR_VIEWS) $<

$(ECO)/final.odb: $(ECO)/final.inputs
	$(call ECO_STAGE,14_final)

# Stream the GDS and write the views of the ECO's database
# The targets above own the ECO's database, so the flow's rules run with it
# marked old and everything after it is written again.
$(ECO)/handoff.done: $(ECO)/final.odb
	rm -rf $(ECO)/final.gds $(ECO)/views $(ECO)/views_work
	$(MAKE) BUILD=$(ECO) $(ECO_OLD) gds views
	touch $@

endif

# Hand-off views
# Each Liberty view is written in a session with its corner alone, which
# also measures the clock arrival at every register at that corner. The
# hand-off SDC names the register that sign-off would take as reference.
VIEWS = $(BUILD)/views
VIEWS_WORK = $(BUILD)/views_work
VIEW_CORNERS = ss tt ff

# The model and its clock-to-output times are measured without the driving
# cells, loads and derates, which are added back to measure the insertion
# delays.
$(VIEWS_WORK)/func_views.sdc: constraints/func.sdc
	@mkdir -p $(VIEWS_WORK) $(VIEWS)
	grep -v -e "^set_driving_cell" -e "^set_load" -e "^set_timing_derate" $< > $@
$(VIEWS_WORK)/func_boundary.sdc: constraints/func.sdc
	@mkdir -p $(VIEWS_WORK)
	grep -e "^set_driving_cell" -e "^set_load" -e "^set_timing_derate" $< > $@

$(VIEWS)/issue_scheduler_%.lib $(VIEWS_WORK)/clock_to_output_%.txt: $(BUILD)/final.odb \
		$(VIEWS_WORK)/func_views.sdc $(VIEWS_WORK)/func_boundary.sdc flow/views_timing.tcl $(SENSOR_VIEWS)
	@mkdir -p $(BUILD)/logs
	VIEW_CORNER=$* $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
		-log $(BUILD)/logs/views_$*.log flow/views_timing.tcl

# Early view of each corner, for hold and other min analysis
# OpenSTA takes one clock-to-output arc per edge from a cell, so the early
# arcs go in a library of their own, read with read_liberty -min.
EARLY_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/issue_scheduler_$(corner)_early.lib)
$(EARLY_LIBS): $(VIEWS)/issue_scheduler_%_early.lib: $(VIEWS)/issue_scheduler_%.lib \
		$(VIEWS_WORK)/clock_to_output_%.txt flow/views_early.py
	$(PYTHON) flow/views_early.py $< $(VIEWS_WORK)/clock_to_output_$*.txt --out $@

$(VIEWS)/issue_scheduler.lef: $(BUILD)/final.odb flow/views_abstract.tcl
	@mkdir -p $(VIEWS) $(BUILD)/logs
	$(OPENROAD) -no_init -no_splash -exit -log $(BUILD)/logs/views_abstract.log flow/views_abstract.tcl

$(VIEWS)/issue_scheduler.v: $(BUILD)/final.odb $(BUILD)/final.v
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final.v $@
$(VIEWS)/issue_scheduler.spef: $(BUILD)/final.odb
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final.spef $@
$(VIEWS)/issue_scheduler.gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/issue_scheduler_func.sdc $(VIEWS)/issue_scheduler_shift.sdc: $(VIEWS)/issue_scheduler_%.sdc: constraints/%.sdc \
		flow/views_sdc.py $(addsuffix .lib,$(addprefix $(VIEWS)/issue_scheduler_,$(VIEW_CORNERS)))
	$(PYTHON) flow/views_sdc.py $< --work $(VIEWS_WORK) --run $(abspath $(BUILD)/final.odb) --out $@

views: $(addprefix $(VIEWS)/issue_scheduler, .gds .lef .v .spef _func.sdc _shift.sdc \
	$(addsuffix .lib,$(addprefix _,$(VIEW_CORNERS)))) $(EARLY_LIBS)

# Hand-off views read back at a test level
# The test places the abstract in a top of its own and routes to it, and
# holds the Liberty against the netlist and SPEF at each corner. The bad
# views must each fail it.
views-test: views
	$(PYTHON) tests/views/run_views_test.py --views $(VIEWS) --work $(BUILD)/views_test --threads $(THREADS)

views-test-bad: views
	bash tests/views/run_bad_views.sh $(VIEWS) $(BUILD)/views_bad $(THREADS)

# Tables of the integration notes from the views
views-tables: views
	$(PYTHON) scripts/views_tables.py --views $(VIEWS) --work $(VIEWS_WORK) --chains $(BUILD)/chains_cts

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

# Project's own checks on the final layout and sign-off's results
# Sign-off writes the parasitics and the voltage files that these read.
OPENROAD_PYTHON = $(OPENROAD) -python -no_splash -exit
LAYOUT_DB ?= $(BUILD)/final.odb
SIGNOFF_OUT ?= build/signoff/issue_scheduler
SPEFS ?= --spef slow=$(SIGNOFF_OUT)/parasitics/SS.spef --spef fast=$(SIGNOFF_OUT)/parasitics/FF.spef

check-slvt:
	$(OPENROAD_PYTHON) scripts/check_slvt.py $(LAYOUT_DB)
check-sensor:
	$(OPENROAD_PYTHON) scripts/check_sensor.py $(LAYOUT_DB)
report-clock:
	$(OPENROAD_PYTHON) scripts/report_clock.py $(LAYOUT_DB) $(SPEFS)
check-ir-sensor:
	$(PYTHON) scripts/check_ir_sensor.py $(SIGNOFF_OUT)/ir
check-throttle:
	$(OPENROAD_PYTHON) scripts/throttle_timing.py $(LAYOUT_DB) $(SPEFS) --report $(SIGNOFF_OUT)/report.json
check-fill:
	$(OPENROAD_PYTHON) scripts/fill_timing.py $(LAYOUT_DB) $(SPEFS)

# Bank placement against the macro columns
PLACED_DB ?= $(BUILD)/9_place.odb
bank-placement:
	$(OPENROAD_PYTHON) scripts/bank_placement.py $(PLACED_DB)

# Scan shift through every chain of the final netlist
scan-sim: $(BUILD)/final.v
	$(PYTHON) scripts/scan_shift.py --netlist $< --chains $(BUILD)/chains_cts --work $(BUILD)/scan_shift

# Four-state reset on the RTL and the final netlist
DESIGN ?= design.json
reset-x: $(BUILD)/final.v
	$(PYTHON) scripts/reset_x.py --rtl --design $(DESIGN) --netlist $< --work $(BUILD)/reset_x

# Bad inputs: each check must fail on its own, and this target passes only
# when every one does
BAD = build/bad
BAD_DB = $(BUILD)/8_stitch.odb
EXPECT_FAIL = bash scripts/expect_fail.sh

check-scripts-bad: $(BAD_DB)
	@mkdir -p $(BAD)
	DATABASE=$(BAD_DB) BAD_DATABASE=$(BAD)/slvt.odb $(OPENROAD) -no_init -no_splash -exit tests/cases/slvt_bad_swap.tcl
	$(EXPECT_FAIL) check_slvt $(OPENROAD_PYTHON) scripts/check_slvt.py $(BAD)/slvt.odb
	DATABASE=$(BAD_DB) BAD_DATABASE=$(BAD)/sensor.odb $(OPENROAD) -no_init -no_splash -exit tests/cases/sensor_bad_halo.tcl
	$(EXPECT_FAIL) check_sensor $(OPENROAD_PYTHON) scripts/check_sensor.py $(BAD)/sensor.odb
	$(EXPECT_FAIL) check_sensor $(OPENROAD_PYTHON) scripts/check_sensor.py $(BAD_DB) --settings tests/cases/sensor_bad_settings.tcl
	$(EXPECT_FAIL) report_clock $(OPENROAD_PYTHON) scripts/report_clock.py $(BAD_DB)
	$(EXPECT_FAIL) check_ir_sensor $(PYTHON) scripts/check_ir_sensor.py tests/cases/ir_sensor_bad
	$(EXPECT_FAIL) throttle_timing $(OPENROAD_PYTHON) scripts/throttle_timing.py $(BAD_DB) \
		--report tests/cases/throttle_bad_report.json --sdc tests/cases/throttle_bad_late_warning.sdc
	sed 's/-max 555.5 \[get_ports fill_/-max 1000 [get_ports fill_/' constraints/func.sdc > $(BAD)/fill_late_budget.sdc
	grep -q -- "-max 1000 \[get_ports fill_in" $(BAD)/fill_late_budget.sdc
	$(EXPECT_FAIL) fill_timing $(OPENROAD_PYTHON) scripts/fill_timing.py $(BAD_DB) --sdc $(BAD)/fill_late_budget.sdc
	$(EXPECT_FAIL) scan_shift $(PYTHON) scripts/scan_shift.py --odb $(BAD_DB) --chains $(BUILD)/chains \
		--work $(BAD)/scan_shift --break 3:200
	$(EXPECT_FAIL) reset_x $(PYTHON) scripts/reset_x.py --rtl --no-reset --work $(BAD)/reset_x

# Full sign-off: every stage to GDS and the views, the command, and the
# project's own checks of the targets that the command does not measure
signoff: gds views
	bash scripts/run_signoff.sh

signoff-ci:
	$(SIGNOFF) run signoff/issue_scheduler.toml --only lock,design,bench,mutants,coverage

# The test command: every check that CI runs, with a summary line
ci:
	bash tests/run_ci.sh

# Layout pictures with the cells coloured by unit
# The unit maps go to PICTURE_WORK, and the routed picture draws the signal
# wires of the database's DEF faintly under the cells.
PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef,$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef,$(abspath views/droop_sensor.lef)
PLACED_PICTURE_DB ?= $(BUILD)/9_place.odb
ROUTED_PICTURE_DB ?= $(BUILD)/final.odb
PICTURE_WORK ?= $(BUILD)/picture

picture: $(PLACED_PICTURE_DB)
	@mkdir -p $(PICTURE_WORK)
	$(OPENROAD_PYTHON) scripts/unit_map.py $< --out $(PICTURE_WORK)/placed.units
	klayout -zz -r scripts/layout_picture.py -rd units=$(PICTURE_WORK)/placed.units -rd out=runs/placed.png

picture-routed: $(ROUTED_PICTURE_DB) $(basename $(ROUTED_PICTURE_DB)).def
	@mkdir -p $(PICTURE_WORK)
	$(OPENROAD_PYTHON) scripts/unit_map.py $< --out $(PICTURE_WORK)/routed.units
	klayout -zz -r scripts/layout_picture.py -rd def=$(basename $<).def -rd lefs=$(PICTURE_LEFS) \
		-rd units=$(PICTURE_WORK)/routed.units -rd out=runs/routed.png

# Drop map from sign-off's voltage files
drop-map:
	$(PYTHON) scripts/drop_map.py $(SIGNOFF_OUT)/ir --out runs/drop_map.png

clean:
	rm -rf $(BUILD)

FORCE:
