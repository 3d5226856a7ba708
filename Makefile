# gannet-puppi build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

include tools/tools.mk

THREADS ?= 8
BUILD := build
RTL_FILES := $(sort $(wildcard rtl/*.sv))

# Sources of a level from its design file, else every RTL file
design_files = $(or $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))" 2>/dev/null),$(RTL_FILES))
ENGINE_RTL := $(call design_files,puppi_engine)
TOP_RTL := $(call design_files,puppi_top)
OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# Stage environment for one level: engine or top
stage_env = FLOW_LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) ENGINE_VIEWS=$(BUILD)/engine SDC_FILE=flow/puppi_$(1).sdc THREADS=$(THREADS)

CORNERS := SS TT FF
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef fakeregfile_32x46.lef)
KIT_GDS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

# Hand-off views of a level
views = $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/puppi_$(1).lef $(BUILD)/$(1)/puppi_$(1).v $(BUILD)/$(1)/puppi_$(1).sdc \
  $(foreach corner,$(CORNERS),$(BUILD)/$(1)/puppi_$(1)_$(corner).lib $(BUILD)/$(1)/puppi_$(1)_$(corner).spef)

.PHONY: synth-engine floorplan-engine scan-engine place-engine cts-engine route-engine eco-engine report-engine
.PHONY: gds-engine handoff-engine picture-engine engine
.PHONY: synth-top floorplan-top scan-top place-top cts-top route-top eco-top report-top gds-top handoff-top picture-top top
.PHONY: pictures ci-flow clean-engine clean-top

synth-engine: $(BUILD)/engine/synth.v
floorplan-engine: $(BUILD)/engine/1_floorplan.odb
scan-engine: $(BUILD)/engine/2_scan.odb
place-engine: $(BUILD)/engine/3_place.odb
cts-engine: $(BUILD)/engine/4_cts.odb
route-engine: $(BUILD)/engine/5_route.odb
eco-engine: $(BUILD)/engine/6_final.odb
report-engine: $(BUILD)/engine/reports/final_pass.txt
gds-engine: $(BUILD)/engine/final.gds
handoff-engine: $(call views,engine)
picture-engine: runs/puppi_engine.png
engine: report-engine handoff-engine

synth-top: $(BUILD)/top/synth.v
floorplan-top: $(BUILD)/top/1_floorplan.odb
scan-top: $(BUILD)/top/2_scan.odb
place-top: $(BUILD)/top/3_place.odb
cts-top: $(BUILD)/top/4_cts.odb
route-top: $(BUILD)/top/5_route.odb
eco-top: $(BUILD)/top/6_final.odb
report-top: $(BUILD)/top/reports/final_pass.txt
gds-top: $(BUILD)/top/final.gds
handoff-top: $(call views,top)
picture-top: runs/puppi_top.png
top: report-top handoff-top

pictures: picture-engine picture-top

# Both levels at full size through detailed routing, judged by the final reports
ci-flow:
	$(MAKE) -k report-engine report-top

# Synthesis
$(BUILD)/engine/synth.v: $(ENGINE_RTL) flow/puppi_engine.sdc tools/synth.tcl
	@mkdir -p $(@D)
	$(call SYNTHESIZE,puppi_engine,flow/puppi_engine.sdc,$(@D),$(ENGINE_RTL)) 2>&1 | tee $(@D)/synth.log

$(BUILD)/top/1_floorplan.odb: $(BUILD)/engine/puppi_engine.lef $(BUILD)/engine/puppi_engine_TT.lib $(BUILD)/engine/puppi_engine_FF.lib

$(BUILD)/top/synth.v: $(TOP_RTL) flow/puppi_top.sdc tools/synth.tcl $(BUILD)/engine/puppi_engine_SS.lib
	@mkdir -p $(@D)
	SYNTH_BLACKBOX=puppi_engine SYNTH_EXTRA_LIBS=$(BUILD)/engine/puppi_engine_SS.lib \
	  $(call SYNTHESIZE,puppi_top,flow/puppi_top.sdc,$(@D),$(TOP_RTL)) 2>&1 | tee $(@D)/synth.log

# Floorplan, scan swap and placement
$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/synth.v flow/%/floorplan.tcl flow/%/settings.tcl flow/scripts/platform.tcl flow/puppi_%.sdc
	$(call stage_env,$*) $(call PLACE_ROUTE,flow/$*/floorplan.tcl) 2>&1 | tee $(@D)/1_floorplan.log

$(BUILD)/%/2_scan.odb: $(BUILD)/%/1_floorplan.odb flow/scripts/scan_swap.tcl
	$(call stage_env,$*) $(call PLACE_ROUTE,flow/scripts/scan_swap.tcl) 2>&1 | tee $(@D)/2_scan.log

$(BUILD)/%/3_place.odb: $(BUILD)/%/2_scan.odb flow/scripts/place.tcl flow/scripts/scan_stitch.tcl
	$(call stage_env,$*) $(call PLACE_ROUTE,flow/scripts/place.tcl) 2>&1 | tee $(@D)/3_place.log

# Clock tree and routing, timed at SS and FF together
$(BUILD)/%/4_cts.odb: $(BUILD)/%/3_place.odb flow/scripts/cts.tcl flow/scripts/clock_report.tcl
	$(call stage_env,$*) CORNERS="SS FF" $(call PLACE_ROUTE,flow/scripts/cts.tcl) 2>&1 | tee $(@D)/4_cts.log

$(BUILD)/%/5_route.odb: $(BUILD)/%/4_cts.odb flow/scripts/route.tcl
	$(call stage_env,$*) CORNERS="SS FF" $(call PLACE_ROUTE,flow/scripts/route.tcl) 2>&1 | tee $(@D)/5_route.log

# Parasitics of a routed level, extracted by OpenROAD from its DEF
$(BUILD)/%/5_route.spef: $(BUILD)/%/5_route.odb flow/scripts/extract.tcl
	$(call stage_env,$*) EXTRACT_DEF=$(@D)/5_route.def EXTRACT_SPEF=$@ $(OPENROAD) flow/scripts/extract.tcl 2>&1 | \
	  tee $(@D)/5_extract.log

$(BUILD)/%/6_final.spef: $(BUILD)/%/6_final.odb flow/scripts/extract.tcl
	$(call stage_env,$*) EXTRACT_DEF=$(@D)/final.def EXTRACT_SPEF=$@ $(OPENROAD) flow/scripts/extract.tcl 2>&1 | \
	  tee $(@D)/6_extract.log

# Timing ECO on the routed database
$(BUILD)/%/6_final.odb: $(BUILD)/%/5_route.odb $(BUILD)/%/5_route.spef flow/scripts/eco.tcl
	$(call stage_env,$*) CORNERS="SS FF" $(call PLACE_ROUTE,flow/scripts/eco.tcl) 2>&1 | tee $(@D)/6_eco.log

# Final report, which fails on the misses that signoff/pending does not list
$(BUILD)/%/reports/final_pass.txt: $(BUILD)/%/6_final.odb $(BUILD)/%/6_final.spef flow/scripts/final_report.tcl flow/scripts/clock_report.tcl $(wildcard signoff/pending)
	$(call stage_env,$*) CORNERS="SS FF" $(call PLACE_ROUTE,flow/scripts/final_report.tcl) 2>&1 | tee $(@D)/../7_report.log

# Hand-off views, one corner a session
define level_views
$(BUILD)/$(1)/puppi_$(1).lef: $(BUILD)/$(1)/6_final.odb flow/scripts/handoff.tcl
	$$(call stage_env,$(1)) CORNERS=SS VIEW=lef $$(call PLACE_ROUTE,flow/scripts/handoff.tcl) 2>&1 | tee $$(@D)/handoff_lef.log

$(BUILD)/$(1)/puppi_$(1).v: $(BUILD)/$(1)/6_final.odb flow/scripts/handoff.tcl
	$$(call stage_env,$(1)) CORNERS=SS VIEW=netlist $$(call PLACE_ROUTE,flow/scripts/handoff.tcl) 2>&1 | tee $$(@D)/handoff_netlist.log

$(BUILD)/$(1)/puppi_$(1).sdc: $(BUILD)/$(1)/puppi_$(1)_TT.lib
endef

define corner_views
$(BUILD)/$(1)/puppi_$(1)_$(2).lib: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef flow/scripts/handoff.tcl flow/puppi_$(1).sdc
	$$(call stage_env,$(1)) CORNERS=$(2) VIEW=lib SDC_NO_DRIVERS=1 $$(call PLACE_ROUTE,flow/scripts/handoff.tcl) 2>&1 | tee $$(@D)/handoff_$(2).log

$(BUILD)/$(1)/puppi_$(1)_$(2).spef: $(BUILD)/$(1)/puppi_$(1)_$(2).lib
endef

$(foreach level,engine top,$(eval $(call level_views,$(level))))
$(foreach level,engine top,$(foreach corner,$(CORNERS),$(eval $(call corner_views,$(level),$(corner)))))

# GDS, with the kit cells and, at the top, the engine merged in
$(BUILD)/engine/final.gds: $(BUILD)/engine/6_final.odb flow/scripts/stream.py
	klayout -zz -r flow/scripts/stream.py -rd def_path=$(BUILD)/engine/final.def -rd out=$@ -rd top=puppi_engine \
	  -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" -rd allow_empty="fake.*" 2>&1 | tee $(@D)/stream.log

$(BUILD)/top/final.gds: $(BUILD)/top/6_final.odb $(BUILD)/engine/final.gds flow/scripts/stream.py
	klayout -zz -r flow/scripts/stream.py -rd def_path=$(BUILD)/top/final.def -rd out=$@ -rd top=puppi_top \
	  -rd lefs="$(KIT_LEFS) $(BUILD)/engine/puppi_engine.lef" -rd gds="$(KIT_GDS) $(BUILD)/engine/final.gds" \
	  -rd allow_empty="fake.*" 2>&1 | tee $(@D)/stream.log

# Pictures of the routed levels
# The engine is drawn as its floorplan, with the macros outlined and named
runs/puppi_engine.png: $(BUILD)/engine/6_final.odb flow/scripts/picture.py
	klayout -zz -r flow/scripts/picture.py -rd def_path=$(BUILD)/engine/final.def -rd width=900 -rd png=$@

runs/puppi_top.png: $(BUILD)/top/6_final.odb flow/scripts/picture.tcl
	PICTURE_DEF=$(BUILD)/top/final.def PICTURE_LEFS=$(BUILD)/engine/puppi_engine.lef PICTURE_WIDTH=800 PICTURE_PNG=$@ \
	  $(OPENROAD) flow/scripts/picture.tcl

clean-engine:
	rm -rf $(BUILD)/engine/synth.v $(BUILD)/engine/*.odb $(BUILD)/engine/*.def $(BUILD)/engine/*.lef $(BUILD)/engine/*.lib \
	  $(BUILD)/engine/*.spef $(BUILD)/engine/*.gds $(BUILD)/engine/puppi_engine.v $(BUILD)/engine/puppi_engine.sdc

clean-top:
	rm -rf $(BUILD)/top/synth.v $(BUILD)/top/*.odb $(BUILD)/top/*.def $(BUILD)/top/*.lef $(BUILD)/top/*.lib \
	  $(BUILD)/top/*.spef $(BUILD)/top/*.gds $(BUILD)/top/puppi_top.v $(BUILD)/top/puppi_top.sdc

# ---------------------------------------------------------------------------
# Kit update ECO
#
# Each level's ECO build starts from the frozen 6_final.odb of that level,
# timed on the updated extraction rules, and the top's ECO reads the ECO
# engine's views. The frozen builds are left as they are.

KIT := $(BUILD)/kit
KIT_FILES := $(addprefix $(KIT)/,rcx_patterns.rules setRC.tcl banned_cells.tcl banned_cells.txt)

# Stage environment of one level's ECO build
eco_env = FLOW_LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1)_eco FROZEN_DIR=$(BUILD)/$(1) KIT_DIR=$(KIT) \
  ENGINE_VIEWS=$(BUILD)/engine_eco SDC_FILE=flow/puppi_$(1).sdc THREADS=$(THREADS)

# Hand-off views of one level's ECO build
eco_views = $(BUILD)/$(1)_eco/final.gds $(BUILD)/$(1)_eco/puppi_$(1).lef $(BUILD)/$(1)_eco/puppi_$(1).v \
  $(BUILD)/$(1)_eco/puppi_$(1).sdc \
  $(foreach corner,$(CORNERS),$(BUILD)/$(1)_eco/puppi_$(1)_$(corner).lib $(BUILD)/$(1)_eco/puppi_$(1)_$(corner).spef)

.PHONY: kit eco-engine eco-top eco
kit: $(KIT_FILES)
eco-engine: $(BUILD)/engine_eco/reports/final_pass.txt $(call eco_views,engine)
eco-top: $(BUILD)/top_eco/reports/final_pass.txt $(call eco_views,top)
eco: eco-engine eco-top

# Updated kit files
$(KIT_FILES) &: scripts/kit_update.py $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl
	@mkdir -p $(KIT)
	python3 scripts/kit_update.py --out $(KIT) 2>&1 | tee $(KIT)/kit_update.log

define eco_level
# Frozen layout extracted on the updated rules
$(BUILD)/$(1)_eco/frozen.spef: $(BUILD)/$(1)/6_final.odb $(KIT)/rcx_patterns.rules flow/scripts/extract.tcl
	@mkdir -p $$(@D)
	$$(call eco_env,$(1)) EXTRACT_RULES=$(KIT)/rcx_patterns.rules EXTRACT_DEF=$(BUILD)/$(1)/final.def EXTRACT_SPEF=$$@ \
	  $$(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $$(@D)/5_extract.log

# ECO stage
$(BUILD)/$(1)_eco/6_final.odb: $(BUILD)/$(1)_eco/frozen.spef $(KIT_FILES) flow/scripts/kit_eco.tcl \
  flow/$(1)/eco_settings.tcl flow/$(1)/settings.tcl flow/scripts/platform.tcl
	$$(call eco_env,$(1)) CORNERS="SS FF" $$(call PLACE_ROUTE,flow/scripts/kit_eco.tcl) 2>&1 | tee $$(@D)/6_kit_eco.log

# ECO layout extracted on the updated rules
$(BUILD)/$(1)_eco/6_final.spef: $(BUILD)/$(1)_eco/6_final.odb flow/scripts/extract.tcl
	$$(call eco_env,$(1)) EXTRACT_RULES=$(KIT)/rcx_patterns.rules EXTRACT_DEF=$$(@D)/final.def EXTRACT_SPEF=$$@ \
	  $$(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $$(@D)/6_extract.log

# Final report
$(BUILD)/$(1)_eco/reports/final_pass.txt: $(BUILD)/$(1)_eco/6_final.odb $(BUILD)/$(1)_eco/6_final.spef \
  flow/scripts/final_report.tcl flow/scripts/clock_report.tcl $(wildcard signoff/pending)
	$$(call eco_env,$(1)) CORNERS="SS FF" $$(call PLACE_ROUTE,flow/scripts/final_report.tcl) 2>&1 | \
	  tee $(BUILD)/$(1)_eco/7_report.log

# Hand-off views, one corner a session
$(BUILD)/$(1)_eco/puppi_$(1).lef: $(BUILD)/$(1)_eco/6_final.odb flow/scripts/handoff.tcl
	$$(call eco_env,$(1)) CORNERS=SS VIEW=lef $$(call PLACE_ROUTE,flow/scripts/handoff.tcl) 2>&1 | tee $$(@D)/handoff_lef.log

$(BUILD)/$(1)_eco/puppi_$(1).v: $(BUILD)/$(1)_eco/6_final.odb flow/scripts/handoff.tcl
	$$(call eco_env,$(1)) CORNERS=SS VIEW=netlist $$(call PLACE_ROUTE,flow/scripts/handoff.tcl) 2>&1 | \
	  tee $$(@D)/handoff_netlist.log

$(BUILD)/$(1)_eco/puppi_$(1).sdc: $(BUILD)/$(1)_eco/puppi_$(1)_TT.lib
endef

define eco_corner_views
$(BUILD)/$(1)_eco/puppi_$(1)_$(2).lib: $(BUILD)/$(1)_eco/6_final.odb $(BUILD)/$(1)_eco/6_final.spef flow/scripts/handoff.tcl \
  flow/puppi_$(1).sdc
	$$(call eco_env,$(1)) CORNERS=$(2) VIEW=lib SDC_NO_DRIVERS=1 \
	  $$(call PLACE_ROUTE,flow/scripts/handoff.tcl) 2>&1 | tee $$(@D)/handoff_$(2).log

$(BUILD)/$(1)_eco/puppi_$(1)_$(2).spef: $(BUILD)/$(1)_eco/puppi_$(1)_$(2).lib
endef

$(foreach level,engine top,$(eval $(call eco_level,$(level))))
$(foreach level,engine top,$(foreach corner,$(CORNERS),$(eval $(call eco_corner_views,$(level),$(corner)))))

# The top's ECO reads the ECO engine's views
$(BUILD)/top_eco/frozen.spef: $(BUILD)/engine_eco/puppi_engine.lef
$(BUILD)/top_eco/6_final.odb: $(BUILD)/engine_eco/puppi_engine.lef \
  $(foreach corner,$(CORNERS),$(BUILD)/engine_eco/puppi_engine_$(corner).lib)

# GDS, with the kit cells and, at the top, the ECO engine merged in
$(BUILD)/engine_eco/final.gds: $(BUILD)/engine_eco/6_final.odb flow/scripts/stream.py
	klayout -zz -r flow/scripts/stream.py -rd def_path=$(BUILD)/engine_eco/final.def -rd out=$@ -rd top=puppi_engine \
	  -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" -rd allow_empty="fake.*" 2>&1 | tee $(@D)/stream.log

$(BUILD)/top_eco/final.gds: $(BUILD)/top_eco/6_final.odb $(BUILD)/engine_eco/final.gds $(BUILD)/engine_eco/puppi_engine.lef \
  flow/scripts/stream.py
	klayout -zz -r flow/scripts/stream.py -rd def_path=$(BUILD)/top_eco/final.def -rd out=$@ -rd top=puppi_top \
	  -rd lefs="$(KIT_LEFS) $(BUILD)/engine_eco/puppi_engine.lef" -rd gds="$(KIT_GDS) $(BUILD)/engine_eco/final.gds" \
	  -rd allow_empty="fake.*" 2>&1 | tee $(@D)/stream.log

# Changed instances of an ECO level against its frozen level
eco_changes = ECO_FROZEN_DEF=$(BUILD)/$(1)/final.def ECO_CHANGED_DEF=$(2) ECO_BANNED=$(KIT)/banned_cells.tcl $(3) \
  $(OPENROAD) scripts/eco_changes.tcl

.PHONY: eco-changes-engine eco-changes-top eco-changes-fault

eco-changes-engine: $(KIT)/banned_cells.tcl
	@mkdir -p $(BUILD)/engine_eco
	$(call eco_changes,engine,$(BUILD)/engine_eco/final.def) > $(BUILD)/engine_eco/eco_changes.log 2>&1; \
	  status=$$?; grep -E "^(eco:|PASS|FAIL)" $(BUILD)/engine_eco/eco_changes.log; exit $$status

eco-changes-top: $(KIT)/banned_cells.tcl
	@mkdir -p $(BUILD)/top_eco
	$(call eco_changes,top,$(BUILD)/top_eco/final.def,ECO_LEFS=$(BUILD)/engine/puppi_engine.lef) \
	  > $(BUILD)/top_eco/eco_changes.log 2>&1; status=$$?; grep -E "^(eco:|PASS|FAIL)" $(BUILD)/top_eco/eco_changes.log; \
	  exit $$status

# One macro turned and one banned inverter put back in a copy of the engine
eco-changes-fault: $(KIT)/banned_cells.tcl
	@mkdir -p $(FAULTS)
	sed -e '/u_lane0\.u_neutral_bank\.u_macro fakeregfile/s/) N ;/) FN ;/' \
	  -e '0,/ INVx2_ASAP7_75t_SL /s// INVx1_ASAP7_75t_SL /' $(BUILD)/engine/final.def > $(FAULTS)/engine_eco_broken.def
	! cmp -s $(BUILD)/engine/final.def $(FAULTS)/engine_eco_broken.def
	@$(call expect_failure,$(call eco_changes,engine,$(FAULTS)/engine_eco_broken.def),$(FAULTS)/eco_changes.log,FAIL eco changes of puppi_engine \(2 failed\))

# ---------------------------------------------------------------------------
# Project checks
#
# These read what the flow has already built and never start it, so
# that a missing stage fails the check. CHECK_ODB and CHECK_DEF name the
# stage (3_place and placed by default, 6_final and final once routed).

CHECK_ODB ?= 3_place
CHECK_DEF ?= placed
BENCH_LOG ?= $(BUILD)/tb/test_workload.log
SIGNOFF_REPORTS ?= build/signoff
FAULTS := $(BUILD)/faults

FLAT_TOP_NETLIST ?= $(BUILD)/top/$(CHECK_ODB).v
FLAT_ENGINE_NETLIST ?= $(BUILD)/engine/$(CHECK_ODB).v
FLAT_TOP_SPEF ?= $(BUILD)/top/$(CHECK_ODB).spef
FLAT_ENGINE_SPEF ?= $(BUILD)/engine/$(CHECK_ODB).spef
FLAT_PROPAGATED ?= 0

# Netlist and wire estimate of one level's stage
write_netlist = $(call stage_env,$(1)) NETLIST_STAGE=$(CHECK_ODB) $(call PLACE_ROUTE,scripts/write_netlist.tcl) \
  > $(BUILD)/$(1)/write_netlist.log 2>&1 && grep "^netlist:" $(BUILD)/$(1)/write_netlist.log

# Floorplan and scan check of one level on a DEF
check_floorplan = $(call stage_env,$(1)) CHECK_DEF=$(2) $(call PLACE_ROUTE,scripts/check_floorplan.tcl) 2>&1 | \
  grep --line-buffered "^floorplan:"

# Flat timing in one mode at one corner
flat_timing = SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) BUILD_DIR=$(BUILD) THREADS=$(THREADS) FLAT_PROPAGATED=$(FLAT_PROPAGATED) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_ENGINE_SPEF=$(FLAT_ENGINE_SPEF) $(3) \
  $(call PLACE_ROUTE,scripts/flat_timing.tcl)

# Flat timing in both modes at every corner, one session each, with logs
# and reports in one folder. A session that ends without a verdict fails.
flat_timing_modes = status=0; \
  for mode in func shift; do \
    for corner in $(CORNERS); do \
      log=$(1)/$${mode}_$$corner.log; \
      $(call flat_timing,$$mode,$$corner,FLAT_REPORTS=$(1)) > $$log 2>&1 || status=1; \
      grep -q "^flat: PASS" $$log || status=1; \
      grep -E "^flat: (PASS|FAIL)|ports count from|offset|capture flops|unannotated" $$log || echo "flat: FAIL $$mode $$corner gave no verdict, see $$log"; \
    done; \
  done; \
  if [ $$status -eq 0 ]; then echo "flat: PASS both modes at $(CORNERS)"; else echo "flat: FAIL, logs in $(1)"; fi; \
  exit $$status

# Run a check on a broken input and pass only if it fails with the expected message
expect_failure = if $(1) > $(2) 2>&1; then cat $(2); echo "$@: the check passed a broken input"; exit 1; fi; \
  cat $(2); if grep -qE "$(3)" $(2); then echo "$@: failed as expected"; else echo "$@: failed for another reason"; exit 1; fi

.PHONY: checks check-faults check-floorplan-engine check-floorplan-top check-scan-engine check-scan-top
# The checks run one at a time, also under make -j: both scan checks write
# the engine's netlist and the shared cell models in build/scan, and run
# side by side one read the other's half-written Liberty.
.NOTPARALLEL: checks check-faults
.PHONY: check-targets flat-timing check-ir-sum check-floorplan-fault check-scan-fault check-targets-fault
.PHONY: flat-timing-fault check-ir-sum-fault

checks: check-floorplan-engine check-floorplan-top check-scan-engine check-scan-top check-targets flat-timing-routed check-ir-sum reset-x \
  power-up neutral-table
check-faults: check-floorplan-fault check-scan-fault check-targets-fault flat-timing-fault check-ir-sum-fault eco-changes-fault reset-x-fault \
  flat-references-fault power-up-fault neutral-table-fault

check-floorplan-engine:
	$(call check_floorplan,engine,$(BUILD)/engine/$(CHECK_DEF).def)

check-floorplan-top:
	$(call check_floorplan,top,$(BUILD)/top/$(CHECK_DEF).def)

check-scan-engine:
	$(call write_netlist,engine)
	BUILD_DIR=$(BUILD) THREADS=$(THREADS) SCAN_STAGE=$(CHECK_ODB) tools/scan_shift.sh engine

check-scan-top:
	$(call write_netlist,engine)
	$(call write_netlist,top)
	BUILD_DIR=$(BUILD) THREADS=$(THREADS) SCAN_STAGE=$(CHECK_ODB) tools/scan_shift.sh top

check-targets: $(BENCH_LOG)
	python3 scripts/check_targets.py --build $(BUILD) --stage $(CHECK_DEF) --bench-log $(BENCH_LOG)

# Workload run of the bench, whose figures the targets script reads
$(BUILD)/tb/test_workload.log: $(TOP_RTL) $(wildcard tb/*.sv model/*.sv) designs/puppi_top.json tests/run_bench.sh
	BUILD_DIR=$(BUILD)/tb THREADS=$(THREADS) tests/run_bench.sh workload || { rm -f $@; exit 1; }

flat-timing:
	@mkdir -p $(BUILD)/flat
	$(call write_netlist,engine)
	$(call write_netlist,top)
	$(call flat_timing_modes,$(BUILD)/flat)

# Routed levels: the hand-off netlists and extracted SPEF with propagated
# clocks. Nothing is written into the levels' folders, so the inputs can
# also be copies taken elsewhere.
.PHONY: flat-timing-routed
flat-timing-routed: FLAT_TOP_NETLIST = $(BUILD)/top/puppi_top.v
flat-timing-routed: FLAT_ENGINE_NETLIST = $(BUILD)/engine/puppi_engine.v
flat-timing-routed: FLAT_TOP_SPEF = $(BUILD)/top/puppi_top_$$corner.spef
flat-timing-routed: FLAT_ENGINE_SPEF = $(BUILD)/engine/puppi_engine_$$corner.spef
flat-timing-routed: FLAT_PROPAGATED = 1
flat-timing-routed:
	@mkdir -p $(BUILD)/flat_routed
	$(call flat_timing_modes,$(BUILD)/flat_routed)

# The ECO chip: the ECO engine inside the ECO top, on the updated
# extraction. Its ports count from the top's register mean, as the frozen
# chip's do. Each clock's reference must lie within 1 ps of that mean in
# every session, and the frozen chip's reference arrival is printed beside
# it from the frozen run's logs, which must exist.
.PHONY: flat-timing-eco
flat-timing-eco: FLAT_TOP_NETLIST = $(BUILD)/top_eco/puppi_top.v
flat-timing-eco: FLAT_ENGINE_NETLIST = $(BUILD)/engine_eco/puppi_engine.v
flat-timing-eco: FLAT_TOP_SPEF = $(BUILD)/top_eco/puppi_top_$$corner.spef
flat-timing-eco: FLAT_ENGINE_SPEF = $(BUILD)/engine_eco/puppi_engine_$$corner.spef
flat-timing-eco: FLAT_PROPAGATED = 1
flat-timing-eco:
	@mkdir -p $(BUILD)/flat_eco
	$(call flat_timing_modes,$(BUILD)/flat_eco)
	@$(call flat_references,$(BUILD)/flat_eco,$(BUILD)/flat_routed)

# Compare each session's port references in two folders of logs
flat_references = python3 scripts/flat_references.py --eco $(1) --frozen $(2)

# One reference moved off the mean in a copy of the ECO chip's logs
.PHONY: flat-references-fault
flat-references-fault:
	@mkdir -p $(FAULTS)/flat_eco
	cp $(BUILD)/flat_eco/*.log $(FAULTS)/flat_eco/
	sed -i '0,/, [-0-9.]* ps from the mean/s//, 5.00 ps from the mean/' $(FAULTS)/flat_eco/func_SS.log
	! cmp -s $(BUILD)/flat_eco/func_SS.log $(FAULTS)/flat_eco/func_SS.log
	@$(call expect_failure,$(call flat_references,$(FAULTS)/flat_eco,$(BUILD)/flat_routed),$(FAULTS)/flat_references.log,FAIL func_SS clk reference 5.00 ps from the mean)

# The power-up bench: a request left in the register port's flops, which
# csr_req never made, with the resets in both orders
.PHONY: power-up power-up-fault
power-up:
	BUILD_DIR=$(BUILD)/tb THREADS=$(THREADS) tests/run_bench.sh --power-up

power-up-fault:
	@mkdir -p $(FAULTS)
	@$(call expect_failure,BUILD_DIR=$(BUILD)/tb THREADS=$(THREADS) tests/run_bench.sh --power-up --broken,$(FAULTS)/power_up.log,FAIL test=power_up.*DR2_MIN reads 0x00000bad)

# Bin-edge neutrals in every slot, lane and entry of each engine's neutral
# table, with a copy whose engine 4 inverts one stored phi bin bit as the fault
.PHONY: neutral-table neutral-table-fault
neutral-table:
	BUILD_DIR=$(BUILD)/tb THREADS=$(THREADS) tests/run_bench.sh --neutral-table

neutral-table-fault:
	@mkdir -p $(FAULTS)
	@$(call expect_failure,BUILD_DIR=$(BUILD)/tb THREADS=$(THREADS) tests/run_bench.sh --neutral-table --broken,$(FAULTS)/neutral_table.log,FAIL test=neutral_table.*out4 word [0-9]+.*slot 1. lane 1. entry 3)

# Four-state run in which no control output may stay unknown after reset
.PHONY: reset-x reset-x-fault
reset-x:
	BUILD_DIR=$(BUILD)/tb/reset_x tools/reset_x.sh

reset-x-fault:
	@mkdir -p $(FAULTS)
	@$(call expect_failure,BUILD_DIR=$(BUILD)/tb/reset_x tools/reset_x.sh --broken,$(FAULTS)/reset_x.log,FAIL reset_x)

check-ir-sum:
	python3 scripts/check_ir_sum.py --engine $(SIGNOFF_REPORTS)/puppi_engine/report.json \
	  --top $(SIGNOFF_REPORTS)/puppi_top/report.json

# Failing demonstrations on deliberately broken inputs
check-floorplan-fault:
	@mkdir -p $(FAULTS)
	sed '/u_lane0\.u_neutral_bank\.u_macro fakeregfile/s/) N ;/) E ;/' $(BUILD)/engine/$(CHECK_DEF).def \
	  > $(FAULTS)/engine_turned_bank.def
	! cmp -s $(BUILD)/engine/$(CHECK_DEF).def $(FAULTS)/engine_turned_bank.def
	@$(call expect_failure,$(call check_floorplan,engine,$(FAULTS)/engine_turned_bank.def),$(FAULTS)/floorplan.log,FAIL macro orientation)

check-scan-fault:
	@mkdir -p $(FAULTS)
	$(call write_netlist,engine)
	@$(call expect_failure,BUILD_DIR=$(BUILD) THREADS=$(THREADS) SCAN_STAGE=$(CHECK_ODB) tools/scan_shift.sh engine --broken,$(FAULTS)/scan.log,SCAN FAIL [0-9]+ mismatches)

check-targets-fault:
	@mkdir -p $(FAULTS)
	printf 'FIGURE cycles_per_event 660\nFIGURE latency_cycles 731\n' > $(FAULTS)/slow_bench.log
	@$(call expect_failure,python3 scripts/check_targets.py --build $(BUILD) --stage $(CHECK_DEF) --bench-log $(FAULTS)/slow_bench.log,$(FAULTS)/targets.log,FAIL cycles_per_event: 660)

flat-timing-fault:
	@mkdir -p $(FAULTS)
	sed 's/set core_period 694.4/set core_period 300.0/' flow/puppi_top.sdc > $(FAULTS)/puppi_top_fast.sdc
	! cmp -s flow/puppi_top.sdc $(FAULTS)/puppi_top_fast.sdc
	$(call write_netlist,engine)
	$(call write_netlist,top)
	@$(call expect_failure,$(call flat_timing,func,SS,FLAT_SDC=$(FAULTS)/puppi_top_fast.sdc FLAT_REPORTS=$(FAULTS)/flat),$(FAULTS)/flat.log,flat: FAIL func SS setup WNS -[0-9]{3})

check-ir-sum-fault:
	@mkdir -p $(FAULTS)/puppi_engine $(FAULTS)/puppi_top
	echo '{"not_run": [], "checks": {"ir": {"status": "pass", "figures": {"ir_drop_pct": 0.58}, "items": []}}}' \
	  > $(FAULTS)/puppi_engine/report.json
	echo '{"not_run": [], "checks": {"ir": {"status": "pass", "figures": {"ir_drop_pct": 2.61}, "items": []}}}' \
	  > $(FAULTS)/puppi_top/report.json
	@$(call expect_failure,python3 scripts/check_ir_sum.py --engine $(FAULTS)/puppi_engine/report.json --top $(FAULTS)/puppi_top/report.json,$(FAULTS)/ir_sum.log,FAIL all rails: engine 0.580% \+ top 2.610%)

# Stage by stage arrival of the top's engine trunk on the routed layout at
# SS, a report that judges nothing. A session that writes no report fails.
.PHONY: report-trunk
report-trunk:
	@$(call stage_env,top) CORNERS=SS $(call PLACE_ROUTE,scripts/trunk_stages.tcl) > $(BUILD)/top/trunk_stages.log 2>&1; \
	  status=$$?; grep "^trunk:" $(BUILD)/top/trunk_stages.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^trunk: wrote" $(BUILD)/top/trunk_stages.log; then echo "trunk: FAIL, see $(BUILD)/top/trunk_stages.log"; exit 1; fi

# Continuous integration and sign-off

SIGNOFF_CI := $(BUILD)/signoff_ci

.PHONY: ci ci-function ci-early ci-checks signoff signoff-engine signoff-top signoff-engine-eco signoff-top-eco

ci: ci-function ci-flow ci-early ci-checks equivalence-engine equivalence-top
	@echo "ci: all steps passed"

ci-function:
	signoff run signoff/puppi_engine.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/engine_function
	signoff run signoff/puppi_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/top_function

ci-early: ci-flow
	signoff run signoff/puppi_engine.toml --early $(BUILD)/engine/placed.def --out $(SIGNOFF_CI)/engine_early
	signoff run signoff/puppi_top.toml --early $(BUILD)/top/placed.def --out $(SIGNOFF_CI)/top_early

ci-checks: ci-flow
	$(MAKE) check-floorplan-engine check-floorplan-top check-scan-engine check-scan-top power-up power-up-fault \
	  neutral-table neutral-table-fault

# Every level and the ECO, each signed off, then the project's own checks
# on the routed layouts, one at a time. Each top's run waits for its engine's run, which
# its levels check reads. `make signoff` runs the four one at a time
# (SIGNOFF_ORDER=1: engine, engine ECO, top, top ECO), while the flow may
# build the next level beside a run: two runs side by side overran the
# 48 GB of this machine (an engine's run was killed for memory beside the
# engine ECO's run, and one top's run peaks near 29 GB). When recording
# (SIGNOFF_FLAGS=--record), the engine's ECO needs the frozen engine's run
# too, so that no two runs write the record at once.
# SIGNOFF_RELEASE=--release adds the release bars to the frozen levels
# alone, because the ECO configurations keep open rows.
SIGNOFF_FLAGS ?=
SIGNOFF_RELEASE ?=
SIGNOFF_ORDER ?=

.PHONY: signoff-levels

signoff:
	$(MAKE) signoff-levels SIGNOFF_ORDER=1
	$(MAKE) -j1 checks eco-changes-engine eco-changes-top CHECK_ODB=6_final CHECK_DEF=final
	$(MAKE) -j1 flat-timing-eco CHECK_ODB=6_final CHECK_DEF=final

signoff-levels: signoff-engine signoff-top signoff-engine-eco signoff-top-eco

signoff-engine: engine gds-engine
	signoff run signoff/puppi_engine.toml -j $(THREADS) $(SIGNOFF_FLAGS) $(SIGNOFF_RELEASE)

signoff-top: signoff-engine top gds-top $(if $(SIGNOFF_ORDER),| signoff-engine-eco)
	signoff run signoff/puppi_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) $(SIGNOFF_RELEASE)

signoff-engine-eco: $(if $(findstring --record,$(SIGNOFF_FLAGS)),signoff-engine) eco-engine $(if $(SIGNOFF_ORDER),| signoff-engine)
	signoff run signoff/puppi_engine_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top-eco: signoff-engine-eco eco-top $(if $(SIGNOFF_ORDER),| signoff-top)
	signoff run signoff/puppi_top_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# ---------------------------------------------------------------------------
# Equivalence with the RTL
#
# The last netlist of each level (routed, else placed) is proved equal to
# its RTL, with the SRAM macros and, at the top, the engines compared at
# their pins. EQUIV_STAGE=3_place, 5_route or 6_final picks the stage. Like
# the checks above, these never start the flow.

EQUIV_STAGE ?=
equivalence = BUILD_DIR=$(BUILD) THREADS=$(THREADS) EQUIV_STAGE=$(EQUIV_STAGE) tools/equivalence.sh $(1)

.PHONY: equivalence-all equivalence-engine equivalence-top equivalence-fault

equivalence-all: equivalence-engine equivalence-top

equivalence-engine:
	$(call equivalence,engine)

equivalence-top:
	$(call equivalence,top)

# One gate of the top changed in a copy of its netlist
equivalence-fault:
	@mkdir -p $(FAULTS)
	@$(call expect_failure,$(call equivalence,top --broken),$(FAULTS)/equivalence.log,EQUIV FAIL puppi_top: not equivalent)
