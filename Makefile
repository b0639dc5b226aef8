# Yarra-TCM build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

DESIGN := yarra_tcm
BUILD ?= build/$(DESIGN)
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODELS := build/models

OPENROAD := openroad -no_init -exit
# The detailed router's memory grew by about 3 GB a thread for each tenth of
# its first pass with the C library's allocator (31 GB at 20% on 10 threads).
# Where jemalloc is installed, the routing stages run with it.
JEMALLOC := $(firstword $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2 /usr/lib/libjemalloc.so.2))
ROUTE_ENV := $(if $(JEMALLOC),LD_PRELOAD=$(JEMALLOC),MALLOC_ARENA_MAX=2)
STAGE_ENV := OUT_DIR=$(BUILD) REPORT_DIR=$(REPORTS)
TIMED = /usr/bin/time -f "$(1) %e s, %M kB" -a -o $(REPORTS)/runtime.rpt

FLOW_SCRIPTS := flow/settings.tcl flow/kit.tcl constraints/func.sdc constraints/common.sdc

.PHONY: model-check synth floorplan pdn place cts global_route route route_repair route_check route_eco route_hold finish gds views signoff own-checks own-check-faults picture picture-final cts_probe lint ci check-floorplan check-floorplan-fault clean FORCE

# Stage inputs. A stage reruns when the content of its inputs changes, not
# their dates, so a fresh checkout beside a kept build folder rebuilds nothing
# that is already up to date.
SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl
FLOORPLAN_INPUTS := flow/floorplan.tcl $(FLOW_SCRIPTS)
PDN_INPUTS := flow/pdn.tcl $(FLOW_SCRIPTS)
PLACE_INPUTS := flow/place.tcl flow/place_staging.tcl flow/place_resets.tcl flow/scan.tcl $(FLOW_SCRIPTS)
CORNER_SCRIPTS := flow/settings.tcl flow/kit_corners.tcl constraints/func.sdc constraints/common.sdc
CTS_INPUTS := flow/cts.tcl flow/cts_repair.tcl flow/cts_settings.tcl flow/kit.tcl $(CORNER_SCRIPTS)
GLOBAL_ROUTE_INPUTS := flow/route.tcl flow/route_settings.tcl $(CORNER_SCRIPTS)
ROUTE_INPUTS := flow/detail_route.tcl flow/route_settings.tcl $(CORNER_SCRIPTS)
ROUTE_REPAIR_INPUTS := flow/route_repair.tcl flow/route_fix.tcl flow/route_settings.tcl $(CORNER_SCRIPTS)
ROUTE_CHECK_INPUTS := flow/route_edit.tcl flow/route_check.tcl flow/route_fix.tcl flow/route_settings.tcl flow/settings.tcl
ROUTE_ECO_INPUTS := flow/route_eco.tcl flow/route_fix.tcl flow/route_settings.tcl $(CORNER_SCRIPTS)
ROUTE_HOLD_INPUTS := flow/route_hold.tcl flow/route_fix.tcl flow/route_settings.tcl $(CORNER_SCRIPTS)
FINISH_INPUTS := flow/finish.tcl flow/route_settings.tcl $(CORNER_SCRIPTS)
GDS_INPUTS := flow/stream.py

# Rewrite a stamp only when the checksum of the inputs differs from the one it holds
$(BUILD)/stamps/%.md5: FORCE
	@mkdir -p $(dir $@)
	@md5sum $($(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

FORCE:

# Synthesis
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(BUILD)/stamps/synth.md5
	@mkdir -p $(REPORTS) $(LOGS)
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	$(call TIMED,synth) env $(STAGE_ENV) RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl > $(LOGS)/1_synth.log
	@cat $(REPORTS)/synth_area.rpt

# Floorplan, macros, pins and taps
floorplan: $(BUILD)/2_1_floorplan.odb
$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v $(BUILD)/stamps/floorplan.md5
	$(call TIMED,floorplan) env $(STAGE_ENV) $(OPENROAD) flow/floorplan.tcl | tee $(LOGS)/2_1_floorplan.log

# Power grid
pdn: $(BUILD)/2_2_pdn.odb
$(BUILD)/2_2_pdn.odb: $(BUILD)/2_1_floorplan.odb $(BUILD)/stamps/pdn.md5
	$(call TIMED,pdn) env $(STAGE_ENV) $(OPENROAD) flow/pdn.tcl | tee $(LOGS)/2_2_pdn.log

# Scan flops, global placement, repair and legalization
place: $(BUILD)/3_place.odb
$(BUILD)/3_place.odb: $(BUILD)/2_2_pdn.odb $(BUILD)/stamps/place.md5
	$(call TIMED,place) env $(STAGE_ENV) $(OPENROAD) flow/place.tcl | tee $(LOGS)/3_place.log

# Hand-off views: LEF abstract and SS and FF timing models, one session a corner
views: $(BUILD)/yarra_tcm_ss.lib $(BUILD)/yarra_tcm_ff.lib eco-gds eco-views
$(BUILD)/yarra_tcm_ss.lib: $(BUILD)/6_final.odb flow/views.tcl
	$(call TIMED,views_ss) env $(STAGE_ENV) VIEW_CORNER=SS $(OPENROAD) flow/views.tcl | tee $(LOGS)/7_views_ss.log
	env $(STAGE_ENV) VIEW_CORNER=SS VIEW_MODE=shift $(OPENROAD) flow/views.tcl | tee $(LOGS)/7_views_shift.log
$(BUILD)/yarra_tcm_ff.lib: $(BUILD)/6_final.odb flow/views.tcl
	$(call TIMED,views_ff) env $(STAGE_ENV) VIEW_CORNER=FF $(OPENROAD) flow/views.tcl | tee $(LOGS)/7_views_ff.log

# Layout picture of the finished design
picture-final: $(BUILD)/6_final.odb flow/picture.py
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/picture.py -rd routed=1 \
	    -rd def_file=$(BUILD)/6_final.def -rd picture=runs/$(DESIGN)_final.png

# Clock tree, port budgets again, setup and hold repair
cts: $(BUILD)/4_cts.odb
$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb $(BUILD)/stamps/cts.md5
	$(call TIMED,cts) env $(STAGE_ENV) $(OPENROAD) flow/cts.tcl | tee $(LOGS)/4_1_cts.log
	$(call TIMED,cts_repair) env $(STAGE_ENV) $(OPENROAD) flow/cts_repair.tcl | tee $(LOGS)/4_2_cts_repair.log

# Global route and repair on its parasitics
global_route: $(BUILD)/5_2_global_repaired.odb
$(BUILD)/5_2_global_repaired.odb: $(BUILD)/4_cts.odb $(BUILD)/stamps/global_route.md5
	$(call TIMED,global_route) env $(STAGE_ENV) $(OPENROAD) flow/route.tcl | tee $(LOGS)/5_1_global_route.log

# Detailed route
route: $(BUILD)/5_route.odb
$(BUILD)/5_route.odb: $(BUILD)/5_2_global_repaired.odb $(BUILD)/stamps/route.md5
	$(call TIMED,detail_route) env $(STAGE_ENV) $(ROUTE_ENV) $(OPENROAD) flow/detail_route.tcl | tee $(LOGS)/5_2_detail_route.log

# Last repairs on the routed database
route_repair: $(BUILD)/5_3_route_repair.odb
$(BUILD)/5_3_route_repair.odb: $(BUILD)/5_route.odb $(BUILD)/stamps/route_repair.md5
	$(call TIMED,route_repair) env $(STAGE_ENV) $(ROUTE_ENV) $(OPENROAD) flow/route_repair.tcl | tee $(LOGS)/5_3_route_repair.log

# The scripted edit of the repaired route (flow/route_edit.tcl), then the
# router's checker on the edited route, reported
route_check: $(BUILD)/5_4_route_check.odb
$(BUILD)/5_4_route_check.odb: $(BUILD)/5_3_route_repair.odb $(BUILD)/stamps/route_check.md5
	$(call TIMED,route_edit) env $(STAGE_ENV) $(ROUTE_ENV) $(OPENROAD) flow/route_edit.tcl | tee $(LOGS)/5_4_route_edit.log
	$(call TIMED,route_check) env $(STAGE_ENV) $(ROUTE_ENV) $(OPENROAD) flow/route_check.tcl | tee $(LOGS)/5_4_route_check.log

# Timing ECO on the checked route: data slew, clock slew and hold repaired
# on its extracted wires, then every signal net routed again
route_eco: $(BUILD)/5_5_route_eco.odb
$(BUILD)/5_5_route_eco.odb: $(BUILD)/5_4_route_check.odb $(BUILD)/stamps/route_eco.md5
	$(call TIMED,route_eco) env $(STAGE_ENV) $(ROUTE_ENV) $(OPENROAD) flow/route_eco.tcl | tee $(LOGS)/5_5_route_eco.log

# Hold ECO on the routed timing ECO: the last hold misses repaired on its
# extracted wires, then every signal net routed again
route_hold: $(BUILD)/5_6_route_hold.odb
$(BUILD)/5_6_route_hold.odb: $(BUILD)/5_5_route_eco.odb $(BUILD)/stamps/route_hold.md5
	$(call TIMED,route_hold) env $(STAGE_ENV) $(ROUTE_ENV) $(OPENROAD) flow/route_hold.tcl | tee $(LOGS)/5_6_route_hold.log

# Fill, final database, DEF, netlist and SPEF
# ROUTE_REPAIR=no finishes the detailed-route database without the
# post-route repair, route check and timing and hold ECO stages; the final timing
# report then says so in its first line.
ROUTE_REPAIR ?= yes
FINISH_DB := $(if $(filter no,$(ROUTE_REPAIR)),$(BUILD)/5_route.odb,$(BUILD)/5_6_route_hold.odb)
finish: $(BUILD)/6_final.odb
$(BUILD)/6_final.odb: $(FINISH_DB) $(BUILD)/stamps/finish.md5
	$(call TIMED,finish) env $(STAGE_ENV) FINISH_DB=$(FINISH_DB) $(OPENROAD) flow/finish.tcl | tee $(LOGS)/6_final.log

# GDS streamed by KLayout with the cells kept as instances
gds: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/stamps/gds.md5
	$(call TIMED,gds) klayout -zz -r flow/stream.py -rd def_file=$(BUILD)/6_final.def \
	    -rd top_name=$(DESIGN) -rd gds_file=$@ | tee $(LOGS)/6_gds.log

# Layout picture of the placed design, drawn off screen by KLayout from the DEF
# OpenROAD's save_image fails off screen here (GUI-0078), so KLayout draws it.
picture: $(BUILD)/3_place.odb flow/picture.py
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/picture.py \
	    -rd def_file=$(BUILD)/3_place.def -rd picture=runs/$(DESIGN)_place.png

# One clock tree on the placed database, to measure insertion delay and skew
cts_probe: $(REPORTS)/cts_probe.rpt
$(REPORTS)/cts_probe.rpt: $(BUILD)/3_place.odb flow/cts_probe.tcl $(FLOW_SCRIPTS)
	$(call TIMED,cts_probe) env $(STAGE_ENV) $(OPENROAD) flow/cts_probe.tcl | tee $(LOGS)/cts_probe.log

# Floorplan targets on the placed database
check-floorplan: $(BUILD)/3_place.odb
	env FLOORPLAN_DB=$(BUILD)/2_1_floorplan.odb PLACE_DB=$(BUILD)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a database with a macro moved off its row and a pin on the wrong edge
check-floorplan-fault: $(BUILD)/3_place.odb
	env PLACE_DB=$(BUILD)/3_place.odb FAULT_DB=$(BUILD)/fault/3_place_fault.odb $(OPENROAD) scripts/check_floorplan_fault.tcl
	if env FLOORPLAN_DB=$(BUILD)/2_1_floorplan.odb PLACE_DB=$(BUILD)/fault/3_place_fault.odb $(OPENROAD) scripts/check_floorplan.tcl; then \
	    echo "check-floorplan-fault: the check passed a faulty database"; exit 1; \
	else \
	    echo "check-floorplan-fault: the check failed on the faulty database, as it must"; \
	fi

# Lint the RTL with the kit models
lint:
	sh scripts/kit_models.sh $(MODELS)
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module $(DESIGN) scripts/lint.vlt $(RTL_FILES) \
	    -v $(MODELS)/fakeram_256x128.v -v $(MODELS)/fakeram_32x46.v -v $(MODELS)/ICGx2_ASAP7_75t_L.v

# Reference model: cases up to date, self-test, lock check
model-check:
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases
	python3 model/selftest.py
	python3 model/lock_check.py

# Continuous integration
ci: lint model-check
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff_ci
	$(MAKE) eco-rtl
	signoff run signoff/$(DESIGN)_eco.toml --only design,bench -j 8 --out build/signoff_ci_eco
	$(MAKE) place
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.odb -j 8 --out build/signoff_early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fault

# Sign-off: the command's every check in both modes for both revisions, then
# the own checks of both
# Both run to the end before the target reports, so one miss hides no other.
# The two revisions are signed off side by side, four jobs each, because
# one check (sdc, 70 minutes on run 13) sets the length of each run. Each
# run renews only its own rows of runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_LOGS := build/signoff_logs
signoff: $(BUILD)/6_final.gds views eco-synth
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	signoff run signoff/$(DESIGN).toml -j 4 $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$(DESIGN).log 2>&1 & base=$$!; \
	signoff run signoff/$(DESIGN)_eco.toml -j 4 $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$(DESIGN)_eco.log 2>&1 & eco=$$!; \
	wait $$base || status=1; \
	wait $$eco || status=1; \
	cat $(SIGNOFF_LOGS)/$(DESIGN).log $(SIGNOFF_LOGS)/$(DESIGN)_eco.log; \
	bash scripts/own_checks.sh || status=1; \
	$(MAKE) --no-print-directory own-check-faults || status=1; \
	exit $$status

own-checks: $(BUILD)/6_final.gds
	bash scripts/own_checks.sh

# Each own check must fail on its faulty copy
own-check-faults:
	$(MAKE) --no-print-directory scan-sim-fault NETLIST=$(BUILD)/6_final.v
	$(MAKE) --no-print-directory reset-sim-fault NETLIST=$(BUILD)/6_final.v
	$(MAKE) --no-print-directory clock-report-fault DB=$(BUILD)/6_final.odb
	$(MAKE) --no-print-directory slvt-share-fault DB=$(BUILD)/6_final.odb
	$(MAKE) --no-print-directory outline-check-fault DB=$(BUILD)/6_final.odb
	$(MAKE) --no-print-directory eco-frozen-fault

clean:
	rm -rf $(BUILD)

# ECO revision
# The copy starts from rtl/ and tb/ as committed, so that an edit in the
# checkout never reaches the ECO's sign-off. Each patch must apply exactly.
BUILD_ECO ?= build/yarra_tcm_eco/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: eco-rtl
eco-rtl: $(ECO_PATCHES)
	rm -rf $(BUILD_ECO)
	mkdir -p $(BUILD_ECO)
	git archive HEAD rtl tb | tar -x -C $(BUILD_ECO)
	for patch_file in $(ECO_PATCHES); do \
	    echo "eco-rtl: applying $$patch_file"; \
	    patch -p1 -d $(BUILD_ECO) --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- < $$patch_file; \
	done

# ECO implementation on the base's final routed database
ECO_BUILD ?= build/yarra_tcm_eco
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_LOGS := $(ECO_BUILD)/logs
ECO_BASE_DB ?= $(BUILD)/6_final.odb
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_STAGE_ENV := OUT_DIR=$(ECO_BUILD) REPORT_DIR=$(ECO_REPORTS)
ECO_TIMED = /usr/bin/time -f "$(1) %e s, %M kB" -a -o $(ECO_REPORTS)/runtime.rpt
ECO_SYNTH_INPUTS = $(ECO_RTL_FILES) $(RTL_FILES) eco/rtl.patch flow/synth.tcl flow/eco_synth.tcl
ECO_INPUTS := flow/eco.tcl flow/route_fix.tcl flow/route_settings.tcl $(CORNER_SCRIPTS)

.PHONY: eco-synth eco eco-gds eco-views eco-frozen eco-frozen-fault

$(ECO_BUILD)/stamps/%.md5: FORCE
	@mkdir -p $(dir $@)
	@md5sum $($(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

# Patch a copy of the RTL when the copy is missing or older than its sources
$(BUILD_ECO)/rtl/yarra_tcm.v: $(RTL_FILES) $(ECO_PATCHES)
	$(MAKE) --no-print-directory eco-rtl

# Synthesis of the patched RTL, which the ECO's equivalence check reads
eco-synth: $(ECO_BUILD)/1_synth.v
$(ECO_BUILD)/stamps/eco_synth.md5: $(BUILD_ECO)/rtl/yarra_tcm.v
$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/stamps/eco_synth.md5
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	$(call ECO_TIMED,eco_synth) env $(ECO_STAGE_ENV) RTL_FILES="$(ECO_RTL_FILES)" yosys -c flow/eco_synth.tcl > $(ECO_LOGS)/1_synth.log
	@cat $(ECO_REPORTS)/synth_area.rpt

# The change, placed, routed and filled on the base database, with its views
eco: $(ECO_BUILD)/6_final.odb
$(ECO_BUILD)/6_final.odb: $(ECO_BASE_DB) $(ECO_BUILD)/stamps/eco.md5
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	$(call ECO_TIMED,eco) env $(ECO_STAGE_ENV) BASE_DB=$(ECO_BASE_DB) $(ROUTE_ENV) $(OPENROAD) flow/eco.tcl | tee $(ECO_LOGS)/6_eco.log

eco-gds: $(ECO_BUILD)/6_final.gds
$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb $(GDS_INPUTS)
	$(call ECO_TIMED,eco_gds) klayout -zz -r flow/stream.py -rd def_file=$(ECO_BUILD)/6_final.def \
	    -rd top_name=$(DESIGN) -rd gds_file=$@ | tee $(ECO_LOGS)/6_gds.log

eco-views: $(ECO_BUILD)/yarra_tcm_ss.lib $(ECO_BUILD)/yarra_tcm_ff.lib
$(ECO_BUILD)/yarra_tcm_ss.lib: $(ECO_BUILD)/6_final.odb flow/views.tcl
	$(call ECO_TIMED,eco_views_ss) env $(ECO_STAGE_ENV) VIEW_CORNER=SS $(OPENROAD) flow/views.tcl | tee $(ECO_LOGS)/7_views_ss.log
	env $(ECO_STAGE_ENV) VIEW_CORNER=SS VIEW_MODE=shift $(OPENROAD) flow/views.tcl | tee $(ECO_LOGS)/7_views_shift.log
$(ECO_BUILD)/yarra_tcm_ff.lib: $(ECO_BUILD)/6_final.odb flow/views.tcl
	$(call ECO_TIMED,eco_views_ff) env $(ECO_STAGE_ENV) VIEW_CORNER=FF $(OPENROAD) flow/views.tcl | tee $(ECO_LOGS)/7_views_ff.log

# Macros and power grid of the ECO against the base
eco-frozen: $(ECO_BUILD)/6_final.odb
	env START_DB=$(ECO_BASE_DB) ECO_DB=$(ECO_BUILD)/6_final.odb $(OPENROAD) scripts/eco_frozen.tcl

# The check must fail on a copy of the ECO database with one macro moved
eco-frozen-fault: $(ECO_BUILD)/6_final.odb
	env ECO_DB=$(ECO_BUILD)/6_final.odb FAULT_DB=$(ECO_BUILD)/fault/6_final_fault.odb $(OPENROAD) scripts/eco_frozen_fault.tcl
	if env START_DB=$(ECO_BASE_DB) ECO_DB=$(ECO_BUILD)/fault/6_final_fault.odb $(OPENROAD) scripts/eco_frozen.tcl; then \
	    echo "eco-frozen-fault: the check passed a database with a macro moved"; exit 1; \
	else \
	    echo "eco-frozen-fault: the check failed on the moved macro, as it must"; \
	fi

include mk/figures.mk mk/netsim.mk
