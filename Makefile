# ============================================================================
# Makefile              Build stages of both levels into build/
# ============================================================================

.DEFAULT_GOAL := help
SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c

BUILD        := build
NUM_CORES    ?= 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the hash of a stage's inputs and is rewritten only when
# that hash changes, so a stage reruns on a change of content, never on a
# touch or a fresh checkout.

FORCE:

define stamp
$(BUILD)/stamps/$(1).sha: FORCE $(2)
	@mkdir -p $$(@D)
	@sha256sum $(sort $(2)) /dev/null | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

# ----------------------------------------------------------------------------
# Sources and libraries
# ----------------------------------------------------------------------------

COMMON_RTL := rtl/common/adcbe_pkg.sv \
              $(filter-out rtl/common/adcbe_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
LANE_RTL   := $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL    := $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv rtl/top/*.sv))

LANE_SDC ?= constraints/adcbe_lane.func.sdc
TOP_SDC  ?= constraints/adcbe.func.sdc

CELL_LIBS_SLOW := $(filter-out %FAKE.lib,$(foreach vt,L R SL,\
                  $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_*.lib*))))
CELL_LEFS      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_NAMES     := fakeram_256x128 fakeram_256x64 fakeregfile_64x64
SRAM_LEFS      := $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LIBS      := $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

COMMON_FLOW := $(addprefix flow/common/,cell_area.tcl pin_util.tcl scan_swap.tcl scan_stitch.tcl \
                 vt_report.tcl export_def.tcl)
ROUTE_FLOW  := $(addprefix flow/common/,pre_cts.tcl post_cts.tcl shift_hold.tcl export_def.tcl)

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

LANE_SYNTH    := $(BUILD)/lane/synth
LANE_NETLIST  := $(LANE_SYNTH)/adcbe_lane.v
LANE_WORK     := $(CURDIR)/$(BUILD)/lane/flow
LANE_RESULTS  := $(LANE_WORK)/results/asap7/adcbe_lane/base
LANE_PLACED   := $(LANE_RESULTS)/3_place.def
LANE_FINAL    := $(BUILD)/lane/final
LANE_ROUTED   := $(LANE_FINAL)/adcbe_lane.def
LANE_ABSTRACT := $(BUILD)/lane/abstract

# The hand-off views come from the routed lane. CI has no routed lane and
# takes them from the placed one (LANE_VIEW_STAGE=place).
LANE_VIEW_STAGE ?= final
ifeq ($(LANE_VIEW_STAGE),place)
LANE_VIEW_SOURCE := $(LANE_PLACED)
LANE_VIEW_ARGS    = ODB_FILE=$(LANE_RESULTS)/3_place.odb
else
LANE_VIEW_SOURCE := $(LANE_ROUTED)
LANE_VIEW_ARGS    = ODB_FILE=$(LANE_RESULTS)/6_final.odb SPEF_FILE=$(LANE_RESULTS)/6_final.spef
endif

$(eval $(call stamp,lane-synth,$(LANE_RTL) $(LANE_SDC) tools/synth.tcl))
$(eval $(call stamp,lane-place,$(LANE_NETLIST) $(LANE_SDC) $(wildcard flow/lane/*) $(COMMON_FLOW)))
$(eval $(call stamp,lane-route,$(LANE_PLACED) $(LANE_SDC) $(wildcard flow/lane/*) $(ROUTE_FLOW)))
$(eval $(call stamp,lane-abstract,$(LANE_VIEW_SOURCE) $(LANE_SDC) flow/common/abstract.tcl))

.PHONY: lane-synth lane-place lane-route lane-abstract
lane-synth:    $(LANE_NETLIST)
lane-place:    $(LANE_PLACED)
lane-route:    $(LANE_ROUTED)
lane-abstract: $(LANE_ABSTRACT)/adcbe_lane.lef

$(LANE_NETLIST): $(BUILD)/stamps/lane-synth.sha
	$(call synthesis_run,adcbe_lane,$(LANE_SYNTH),$(LANE_RTL),$(LANE_SDC))

$(LANE_PLACED): $(BUILD)/stamps/lane-place.sha
	$(call layout_run,lane,$(LANE_WORK),$(LANE_RESULTS),$(LANE_NETLIST),$(LANE_SDC),$(LANE_FINAL))

$(LANE_ROUTED): $(BUILD)/stamps/lane-route.sha
	$(call route_run,lane,$(LANE_WORK),$(LANE_RESULTS),$(LANE_NETLIST),$(LANE_SDC),$(LANE_FINAL),adcbe_lane)

$(LANE_ABSTRACT)/adcbe_lane.lef: $(BUILD)/stamps/lane-abstract.sha
	$(call abstract_views,$(LANE_VIEW_ARGS),$(LANE_SDC),$(LANE_ABSTRACT),adcbe_lane)

$(LANE_ABSTRACT)/adcbe_lane.slow.lib: $(LANE_ABSTRACT)/adcbe_lane.lef ;

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

TOP_SYNTH   := $(BUILD)/top/synth
TOP_NETLIST := $(TOP_SYNTH)/adcbe.v
TOP_WORK    := $(CURDIR)/$(BUILD)/top/flow
TOP_RESULTS := $(TOP_WORK)/results/asap7/adcbe/base
TOP_PLACED  := $(TOP_RESULTS)/3_place.def
TOP_FINAL   := $(BUILD)/top/final
TOP_ROUTED  := $(TOP_FINAL)/adcbe.def
LANE_VIEWS  := $(LANE_ABSTRACT)/adcbe_lane.lef $(LANE_ABSTRACT)/adcbe_lane.slow.lib

$(eval $(call stamp,top-synth,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(LANE_VIEWS)))
# The ECO script runs on the routed top and is no input of the stages.
TOP_STAGE_FLOW := $(filter-out flow/top/eco.tcl,$(wildcard flow/top/*)) $(LAYOUT_HOOKS)

$(eval $(call stamp,top-place,$(TOP_NETLIST) $(TOP_SDC) $(TOP_STAGE_FLOW) $(COMMON_FLOW) flow/common/check_rails.tcl $(LANE_VIEWS)))
$(eval $(call stamp,top-route,$(TOP_PLACED) $(TOP_SDC) $(TOP_STAGE_FLOW) $(ROUTE_FLOW) $(LANE_ROUTED)))

.PHONY: top-synth top-place top-route top-eco
top-synth: $(TOP_NETLIST)
top-place: $(TOP_PLACED)
top-route: $(TOP_ROUTED)

# The lane stays a black box, timed by its slow abstract view. Its RTL is
# read only for the ports and the parameter that the top sets.
$(TOP_NETLIST): $(BUILD)/stamps/top-synth.sha
	$(call synthesis_run,adcbe,$(TOP_SYNTH),$(TOP_RTL),$(TOP_SDC),$(SRAM_LIBS) $(LANE_ABSTRACT)/adcbe_lane.slow.lib,adcbe_lane)

$(TOP_PLACED): $(BUILD)/stamps/top-place.sha
	$(call layout_run,top,$(TOP_WORK),$(TOP_RESULTS),$(TOP_NETLIST),$(TOP_SDC),$(TOP_FINAL))

# The lane's GDS is merged into the top's
$(TOP_ROUTED): $(BUILD)/stamps/top-route.sha
	$(call route_run,top,$(TOP_WORK),$(TOP_RESULTS),$(TOP_NETLIST),$(TOP_SDC),$(TOP_FINAL),adcbe)

# ECO on the routed top
# The routed database and its parasitics are copied into a flow variant of
# their own, so the route's results stay as they are. The flow's final
# report and GDS merge then run on the ECO's database, and the final DEF
# and GDS are written again from it.
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/adcbe/eco
TOP_ECO_LOGS    := $(TOP_WORK)/logs/asap7/adcbe/eco

top-eco: $(TOP_ROUTED)
	rm -rf $(TOP_ECO_RESULTS) $(TOP_ECO_LOGS) $(TOP_WORK)/reports/asap7/adcbe/eco \
	  $(TOP_WORK)/objects/asap7/adcbe/eco
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_LOGS)
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_ECO_RESULTS)/
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/6_final.spef $(TOP_ECO_RESULTS)/5_route.spef
	$(call ORFS,top,$(TOP_WORK),$(TOP_NETLIST),$(TOP_SDC)) FLOW_VARIANT=eco \
	  RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run > $(TOP_ECO_LOGS)/eco.log 2>&1
	cp $(TOP_ECO_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	$(call ORFS,top,$(TOP_WORK),$(TOP_NETLIST),$(TOP_SDC)) FLOW_VARIANT=eco \
	  -o $(TOP_ECO_RESULTS)/6_1_fill.odb -o $(TOP_ECO_RESULTS)/6_1_fill.sdc \
	  do-6_final.sdc do-6_report do-gds > $(TOP_ECO_LOGS)/finish.log 2>&1
	rm -rf $(TOP_FINAL) && mkdir -p $(TOP_FINAL)
	ODB_FILE=$(TOP_ECO_RESULTS)/6_final.odb DEF_FILE=$(TOP_FINAL)/adcbe.def \
	  $(LAYOUT_SESSION) flow/common/export_def.tcl > $(TOP_FINAL)/export_def.log 2>&1
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_FINAL)/adcbe.gds

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

define synthesis_run
rm -rf $(2) && mkdir -p $(2)
printf '%s\n' $(3) > $(2)/sources.f
$(call synthesize,$(1),$(2),$(2)/sources.f,$(4),$(5),$(6)) > $(2)/synth.log 2>&1
endef

# ----------------------------------------------------------------------------
# Layout flow
# ----------------------------------------------------------------------------
# The netlist and SDC are copied into the flow's results as its synthesis
# outputs, and -o keeps the flow from making them again.

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(2) \
       NUM_CORES=$(NUM_CORES) $(LAYOUT_FLOW_VARS) \
       LANE_ABSTRACT=$(CURDIR)/$(LANE_ABSTRACT) \
       SYNTH_NETLIST_FILES=$(CURDIR)/$(3) VERILOG_FILES=$(CURDIR)/$(3) \
       SDC_FILE=$(CURDIR)/$(4)

# The flow's folder goes with the routed results in it, so the final
# outputs go too, and routing runs again after any placement.
define layout_run
rm -rf $(2) $(6) && mkdir -p $(3) $(2)/logs
cp $(4) $(3)/1_2_yosys.v
cp $(5) $(3)/1_2_yosys.sdc
$(call ORFS,$(1),$(2),$(4),$(5)) -o $(3)/1_2_yosys.v -o $(3)/1_2_yosys.sdc place \
  > $(2)/logs/flow.log 2>&1
ODB_FILE=$(3)/3_place.odb DEF_FILE=$(3)/3_place.def \
  $(LAYOUT_SESSION) flow/common/export_def.tcl > $(2)/logs/export_def.log 2>&1
endef

# Clock tree to GDS
# The stages after placement are cleared so that the flow redoes them from
# the placed database. The final DEF is written from the database, because
# the flow's own DEF is made by another session.
define route_run
rm -f $(3)/[456]_* $(2)/logs/asap7/*/base/[456]_* $(2)/reports/asap7/*/base/[456]_*
$(call ORFS,$(1),$(2),$(4),$(5)) -o $(3)/1_2_yosys.v -o $(3)/1_2_yosys.sdc finish \
  > $(2)/logs/route.log 2>&1
rm -rf $(6) && mkdir -p $(6)
ODB_FILE=$(3)/6_final.odb DEF_FILE=$(6)/$(7).def \
  $(LAYOUT_SESSION) flow/common/export_def.tcl > $(6)/export_def.log 2>&1
cp $(3)/6_final.gds $(6)/$(7).gds
endef

# ----------------------------------------------------------------------------
# Abstract views
# ----------------------------------------------------------------------------
# LEF and each corner's Liberty come from separate sessions, and from an SDC
# without set_driving_cell, whose slow cell would be counted into every arc.

define abstract_views
rm -rf $(3) && mkdir -p $(3)
grep -v set_driving_cell $(2) > $(3)/abstract.sdc
for view in lef slow fast typical; do \
  VIEW=$$view $(1) SDC_FILE=$(3)/abstract.sdc OUT_DIR=$(3) \
  DESIGN_NAME=$(4) PLATFORM_DIR=$(PLATFORM_DIR) \
    $(LAYOUT_SESSION) flow/common/abstract.tcl > $(3)/$$view.log 2>&1; \
done
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# Each level's synthesized netlist, and its placed netlist with scan, against
# the RTL. At the top the lanes and the SRAMs are compared at their pins.

LANE_CLOCKS := 'ck_core', 'ck_smp'
TOP_CLOCKS  := 'ck_core', 'ck_tx', 'scan_clk', $(foreach lane,0 1 2 3 4 5 6 7,'ck_smp$(lane)',)
TOP_BOXES   := $(SRAM_LIBS) $(LANE_ABSTRACT)/adcbe_lane.slow.lib

$(eval $(call stamp,lane-equiv,$(LANE_NETLIST) $(LANE_RTL) $(EQUIV_JOB)))
$(eval $(call stamp,lane-equiv-placed,$(LANE_PLACED) $(LANE_RTL) $(EQUIV_JOB)))
$(eval $(call stamp,top-equiv,$(TOP_NETLIST) $(TOP_RTL) $(EQUIV_JOB)))
$(eval $(call stamp,top-equiv-placed,$(TOP_PLACED) $(TOP_RTL) $(EQUIV_JOB)))

.PHONY: lane-equiv lane-equiv-placed top-equiv top-equiv-placed
lane-equiv:        $(BUILD)/lane/equiv/report.json
lane-equiv-placed: $(BUILD)/lane/equiv_placed/report.json
top-equiv:         $(BUILD)/top/equiv/report.json
top-equiv-placed:  $(BUILD)/top/equiv_placed/report.json

$(BUILD)/lane/equiv/report.json: $(BUILD)/stamps/lane-equiv.sha
	$(call equivalence_setup,adcbe_lane,$(@D),$(LANE_RTL),,)
	cp $(LANE_NETLIST) $(@D)/net/adcbe_lane.v
	$(call equivalence_check,adcbe_lane,$(@D),$(LANE_SYNTH),$(LANE_CLOCKS),,)

$(BUILD)/lane/equiv_placed/report.json: $(BUILD)/stamps/lane-equiv-placed.sha
	$(call equivalence_setup,adcbe_lane,$(@D),$(LANE_RTL),,$(SCAN_REFERENCE_ARGS))
	$(call placed_netlist,adcbe_lane,$(@D),$(LANE_RESULTS))
	$(call equivalence_check,adcbe_lane,$(@D),$(LANE_SYNTH),$(LANE_CLOCKS),,$(SCAN_EQUIV_EXTRA))

$(BUILD)/top/equiv/report.json: $(BUILD)/stamps/top-equiv.sha
	$(call equivalence_setup,adcbe,$(@D),$(TOP_RTL),$(TOP_BOXES),--blackbox adcbe_lane)
	cp $(TOP_NETLIST) $(@D)/net/adcbe.v
	$(call equivalence_check,adcbe,$(@D),$(TOP_SYNTH),$(TOP_CLOCKS),$(TOP_BOXES),)

$(BUILD)/top/equiv_placed/report.json: $(BUILD)/stamps/top-equiv-placed.sha
	$(call equivalence_setup,adcbe,$(@D),$(TOP_RTL),$(TOP_BOXES),--blackbox adcbe_lane $(SCAN_REFERENCE_ARGS))
	$(call placed_netlist,adcbe,$(@D),$(TOP_RESULTS))
	$(call equivalence_check,adcbe,$(@D),$(TOP_SYNTH),$(TOP_CLOCKS),$(TOP_BOXES),$(SCAN_EQUIV_EXTRA))

# Folder and RTL reference
define equivalence_setup
rm -rf $(2) && mkdir -p $(2)/ref $(2)/net
$(call reference,$(1),$(2)/ref/$(1).ref.v,$(CELL_LIBS_SLOW) $(4),$(5) $(3)) > $(2)/reference.log 2>&1
endef

# Placed netlist, scan outputs taken off
define placed_netlist
ODB_FILE=$(3)/3_place.odb VERILOG_FILE=$(2)/placed.v \
  $(LAYOUT_SESSION) flow/common/export_verilog.tcl > $(2)/export.log 2>&1
$(call drop_scan_outputs,$(2)/placed.v,$(2)/net/$(1).v)
endef

# Job from the template, then the check in the real folder
define equivalence_check
cp -r $(3)/stages $(2)/net/
sed -e 's|@TOP@|$(1)|g' -e "s|@CLOCKS@|$(4)|" -e 's|@THREADS@|$(NUM_CORES)|' \
  -e "s|@LIBS@|$(foreach lib,$(CELL_LIBS_SLOW) $(5),'$(abspath $(lib))',)|" -e 's|,\]|]|' \
  -e 's|@EXTRA@|$(6)|' $(EQUIV_JOB) > $(2)/job.yaml
$(call equivalence,$$(readlink -f $(2)))
endef

# ----------------------------------------------------------------------------
# Placement reports
# ----------------------------------------------------------------------------

.PHONY: lane-report lane-route-report top-report top-route-report
lane-report: $(LANE_PLACED)
	$(call place_report,$(LANE_RESULTS),,,$(BUILD)/lane/place_report.txt)

lane-route-report: $(LANE_ROUTED)
	$(call place_report,$(LANE_RESULTS),,,$(BUILD)/lane/route_report.txt,6_final,\
	  SPEF_FILE=$(LANE_RESULTS)/6_final.spef,$(LANE_SDC))

top-report: $(TOP_PLACED)
	$(call place_report,$(TOP_RESULTS),$(SRAM_LIBS) $(LANE_ABSTRACT)/adcbe_lane.slow.lib,\
	  $(SRAM_LIBS) $(LANE_ABSTRACT)/adcbe_lane.fast.lib,$(BUILD)/top/place_report.txt)

top-route-report: $(TOP_ROUTED)
	$(call place_report,$(TOP_RESULTS),$(SRAM_LIBS) $(LANE_ABSTRACT)/adcbe_lane.slow.lib,\
	  $(SRAM_LIBS) $(LANE_ABSTRACT)/adcbe_lane.fast.lib,$(BUILD)/top/route_report.txt,6_final,\
	  SPEF_FILE=$(TOP_RESULTS)/6_final.spef,$(TOP_SDC))

# Arguments after the report file: the stage (3_place by default), extra
# settings and the SDC, for a routed database.
define place_report
ODB_FILE=$(1)/$(or $(5),3_place).odb SDC_FILE=$(or $(7),$(1)/3_place.sdc) $(6) PLATFORM_DIR=$(PLATFORM_DIR) \
  EXTRA_LIBS_SLOW="$(2)" EXTRA_LIBS_FAST="$(3)" REPORT_FILE=$(4) \
  $(LAYOUT_SESSION) flow/common/report_place.tcl > $(4).log 2>&1
cat $(4)
endef

# ----------------------------------------------------------------------------
# Floorplan check and pictures
# ----------------------------------------------------------------------------

LANE_LEFS := $(CELL_LEFS)
TOP_LEFS  := $(CELL_LEFS) $(SRAM_LEFS) $(LANE_ABSTRACT)/adcbe_lane.lef

.PHONY: lane-check top-check images
lane-check: $(LANE_PLACED)
	$(call floorplan_check,lane,$<,flow/lane/config.mk,$(LANE_LEFS),$(BUILD)/lane/check_floorplan.log)

top-check: $(TOP_PLACED)
	$(call floorplan_check,top,$<,flow/top/config.mk,$(TOP_LEFS),$(BUILD)/top/check_floorplan.log)

# Placement check
# Constraints read in every stage, timing setup, placement legality and
# macros. Supplies are left to the floorplan check.
LANE_CHECK_SDC ?= $(LANE_SDC)

.PHONY: lane-place-check
lane-place-check: $(LANE_PLACED)
	$(call place_check,$(LANE_RESULTS)/3_place.odb,$(LANE_CHECK_SDC),$(LANE_WORK)/logs/asap7/adcbe_lane/base,,$(BUILD)/lane/check_place.log)

define place_check
ODB_FILE=$(1) SDC_FILE=$(2) LOG_DIR=$(3) EXTRA_LIBS="$(4)" PLATFORM_DIR=$(PLATFORM_DIR) \
  $(LAYOUT_SESSION) flow/common/check_place.tcl > $(5) 2>&1 || { grep -E '^(pass|FAIL|check_place|\[ERROR)' $(5); exit 1; }
grep -E '^(pass|FAIL|check_place)' $(5)
endef

define floorplan_check
LEVEL=$(1) DEF_FILE=$(2) CONFIG_FILE=$(3) LEF_FILES="$(4)" \
  openroad -no_splash -exit flow/check_floorplan.tcl > $(5) 2>&1 || { grep -v '^\[INFO' $(5); exit 1; }
grep -E '^(pass|FAIL|check_floorplan)' $(5)
endef

images: doc/images/adcbe_lane.png doc/images/adcbe.png

doc/images/adcbe_lane.png: $(LANE_PLACED)
	$(call picture,$<,$(LANE_LEFS),$@,300)

doc/images/adcbe.png: $(TOP_PLACED)
	$(call picture,$<,$(TOP_LEFS),$@,1200)

# Top cells coloured by unit
# The final DEF is read where it stands and never made here, so the
# picture cannot start a build.
UNIT_IMAGE_DEF  ?= $(TOP_ROUTED)
UNIT_IMAGE_LEFS ?= $(TOP_LEFS)
PYTHON_EXE      ?= python3

.PHONY: unit-image
unit-image:
	@test -f $(UNIT_IMAGE_DEF) || { echo "unit-image: no final DEF $(UNIT_IMAGE_DEF)"; exit 1; }
	@mkdir -p doc/images $(BUILD)
	$(PYTHON_EXE) flow/common/unit_image.py --def $(UNIT_IMAGE_DEF) --lef $(UNIT_IMAGE_LEFS) \
	  --out doc/images/adcbe_units.png --width 1600 > $(BUILD)/adcbe_units.png.log 2>&1 || \
	  { cat $(BUILD)/adcbe_units.png.log; exit 1; }
	@cat $(BUILD)/adcbe_units.png.log

# Global-route congestion of the top, over its final DEF
CONGESTION_REPORT ?= $(TOP_WORK)/reports/asap7/adcbe/base/congestion.rpt

.PHONY: congestion-image
congestion-image:
	@test -f $(UNIT_IMAGE_DEF) || { echo "congestion-image: no final DEF $(UNIT_IMAGE_DEF)"; exit 1; }
	@mkdir -p doc/images $(BUILD)
	$(PYTHON_EXE) flow/common/congestion_image.py --def $(UNIT_IMAGE_DEF) --lef $(UNIT_IMAGE_LEFS) \
	  --report $(CONGESTION_REPORT) --out doc/images/adcbe_congestion.png --width 1600 \
	  > $(BUILD)/adcbe_congestion.png.log 2>&1 || { cat $(BUILD)/adcbe_congestion.png.log; exit 1; }
	@cat $(BUILD)/adcbe_congestion.png.log

# Band demand by unit
# The signal nets that cross each lane's centre and each channel in the
# band, charged to the unit upstream of their driver, on the clock-tree
# database (the nets of the first global route). A report, read with the
# congestion map; it stops on a database without the eight lanes.
BAND_DEMAND_ODB ?= $(TOP_RESULTS)/4_1_cts.odb

.PHONY: top-band-demand
top-band-demand:
	@test -f $(BAND_DEMAND_ODB) || { echo "top-band-demand: no database $(BAND_DEMAND_ODB)"; exit 1; }
	@mkdir -p $(BUILD)/own/top
	OWNER=backward ODB_FILE=$(BAND_DEMAND_ODB) OUT_FILE=$(BUILD)/own/top/band_demand.txt \
	  $(TIMING_SESSION) flow/common/band_demand.tcl > $(BUILD)/own/top/band_demand.log 2>&1 || \
	  { cat $(BUILD)/own/top/band_demand.log; exit 1; }
	@grep '^cut.*[0-9] ' $(BUILD)/own/top/band_demand.txt

define picture
mkdir -p $(dir $(3))
QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/$(BUILD)/runtime \
  DEF_FILE=$(1) LEF_FILES="$(2)" IMAGE_FILE=$(CURDIR)/$(3) IMAGE_WIDTH=$(4) \
  openroad -no_splash -exit flow/common/save_image.tcl > $(BUILD)/$(notdir $(3)).log 2>&1
endef

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Mutants and coverage run at both levels because the bench passes. Every
# step runs even when an earlier one failed, so one landing shows all its
# faults. A step whose inputs failed fails too. Logs go to build/ci/.

CI_DIR := $(BUILD)/ci

.PHONY: ci
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@step() { \
	  name=$$1; shift; begin=$$SECONDS; \
	  if "$$@" > $(CI_DIR)/$$name.log 2>&1; then result=pass; else result=FAIL; fi; \
	  printf '%-4s  %-24s %5d s\n' $$result $$name $$((SECONDS - begin)) | tee -a $(CI_DIR)/steps.txt; \
	}; \
	begin_all=$$SECONDS; \
	step lane-signoff-quick signoff run signoff/adcbe_lane.toml --only lock,design,bench,coverage,mutants \
	  --out $(CI_DIR)/signoff_lane; \
	step top-signoff-quick signoff run signoff/adcbe.toml --only lock,design,bench,coverage,mutants \
	  --out $(CI_DIR)/signoff_top; \
	step lane-place $(MAKE) --no-print-directory lane-place; \
	step lane-place-check $(MAKE) --no-print-directory lane-place-check; \
	step lane-check $(MAKE) --no-print-directory lane-check; \
	step lane-equiv-placed $(MAKE) --no-print-directory lane-equiv-placed; \
	step lane-abstract $(MAKE) --no-print-directory lane-abstract LANE_VIEW_STAGE=place; \
	step top-synth $(MAKE) --no-print-directory top-synth LANE_VIEW_STAGE=place; \
	step top-equiv $(MAKE) --no-print-directory top-equiv LANE_VIEW_STAGE=place; \
	step lane-signoff-early signoff run signoff/adcbe_lane.toml --early $(LANE_PLACED) \
	  --out $(CI_DIR)/signoff_lane_early; \
	step top-signoff-early signoff run signoff/adcbe.toml --early $(TOP_NETLIST) \
	  --out $(CI_DIR)/signoff_top_early; \
	step model-checks python3 model/test_model.py; \
	step decimator-compare $(MAKE) --no-print-directory decimator-compare decimator-compare-cases; \
	step correlation-case $(MAKE) --no-print-directory top-correlation-case; \
	step delay-trial-case $(MAKE) --no-print-directory top-delay-trial-case; \
	passed=$$(grep -c '^pass' $(CI_DIR)/steps.txt || true); \
	failed=$$(grep -c '^FAIL' $(CI_DIR)/steps.txt || true); \
	echo "ci took $$((SECONDS - begin_all)) s"; \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" -eq 0

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# What the sign-off command does not measure: flat timing across the
# hierarchy with the crossing report, skew and insertion delay, the
# floorplan figures and IR split, scan shift through every chain and the
# divider simulation. They read what the routed builds left and build
# nothing, so a missing input fails its check.

OWN_DIR        := $(BUILD)/own
LANE_FLAT_V    ?= $(LANE_RESULTS)/6_final.v
TOP_FLAT_V     ?= $(TOP_ECO_RESULTS)/6_final.v
LANE_FLAT_SIGNOFF ?= $(LANE_SIGNOFF)
TOP_FLAT_SIGNOFF  ?= $(TOP_SIGNOFF)
LANE_FUNC_SDC  ?= constraints/adcbe_lane.func.sdc
LANE_SHIFT_SDC ?= constraints/adcbe_lane.shift.sdc
TOP_FUNC_SDC   ?= constraints/adcbe.func.sdc
TOP_SHIFT_SDC  ?= constraints/adcbe.shift.sdc
LANE_FINAL_DEF ?= $(LANE_ROUTED)
TOP_FINAL_DEF  ?= $(TOP_ROUTED)
LANE_SIGNOFF   := $(BUILD)/signoff/adcbe_lane
TOP_SIGNOFF    := $(BUILD)/signoff/adcbe

.PHONY: own-checks lane-flat-timing top-flat-timing lane-floorplan-figures top-floorplan-figures \
        top-flat-ir lane-scan-shift top-scan-shift divider-sim

# Flat timing
# One session a mode and corner on the levels' sign-off outputs, up to
# OWN_CHECK_THREADS of them at once, then the report over all four. The
# sessions run in the open timer, which counts a port budget from its
# reference register as the sign-off does (runs/flat_check_1_2.rst).
FLAT_TIMING_SESSION = sta -no_init -no_splash -exit -threads 1

define flat_timing
mkdir -p $(2)
printf '%s\n' func:SS func:FF shift:SS shift:FF | xargs -P $(OWN_CHECK_THREADS) -I {} bash -c '\
  mode=$${0%:*}; corner=$${0#*:}; sdc=$(3); [ $$mode = shift ] && sdc=$(4); \
  log=$(2)/$${mode}_$$corner.log; \
  LEVEL=$(1) MODE=$$mode CORNER=$$corner SDC_FILE=$$sdc SIGNOFF_DIR=$(5) \
  LANE_SIGNOFF_DIR=$(LANE_FLAT_SIGNOFF) EXTRA_LIBS="$(6)" \
  PLATFORM_DIR=$(PLATFORM_DIR) RESULT_FILE=$(2)/$${mode}_$$corner.txt \
    $(FLAT_TIMING_SESSION) flow/signoff/flat_timing.tcl > $$log 2>&1 || true; \
  grep -q "^flat timing $(1) $$mode $$corner done" $$log || \
    { grep -E "^(ERROR|\[ERROR|Error)" $$log; rm -f $(2)/$${mode}_$$corner.txt; }' {}; \
tclsh flow/signoff/timing_report.tcl $(1) $(2) func=$(3) shift=$(4)
endef

lane-flat-timing:
	$(call flat_timing,lane,$(OWN_DIR)/lane,$(LANE_FUNC_SDC),$(LANE_SHIFT_SDC),$(LANE_FLAT_SIGNOFF),)

top-flat-timing:
	$(call flat_timing,top,$(OWN_DIR)/top,$(TOP_FUNC_SDC),$(TOP_SHIFT_SDC),$(TOP_FLAT_SIGNOFF),$(SRAM_LIBS))

# The flat check must fail on a hold budget at ck_div2_out that no
# forwarded clock meets, and by about that budget.
FLAT_TIMING_CASE := $(OWN_DIR)/flat_timing_case

.PHONY: top-flat-timing-case
top-flat-timing-case:
	rm -rf $(FLAT_TIMING_CASE)
	@if $(MAKE) --no-print-directory top-flat-timing OWN_DIR=$(FLAT_TIMING_CASE) \
	     TOP_SHIFT_SDC=tests/cases/flat_timing/div2_out_hold.sdc > $(FLAT_TIMING_CASE).log 2>&1; then \
	  echo "FAIL  the flat timing passed the bad hold budget"; exit 1; \
	fi; \
	grep '^MISS  flat_hold_top_shift_' $(FLAT_TIMING_CASE).log; \
	awk '$$1 == "shift" && $$2 == "SS" && $$5 < -500.0 { found = 1 } END { exit !found }' \
	  $(FLAT_TIMING_CASE)/top/crossing_report.txt || { echo "FAIL  the miss is not the bad budget's"; exit 1; }; \
	echo "pass  the flat timing fails the bad hold budget"

# The flat check must refuse a level without its sign-off parasitics, and
# port budgets that count from the clock port instead of the tree.
FLAT_INPUT_CASE := $(OWN_DIR)/flat_input_case

.PHONY: flat-timing-input-case
flat-timing-input-case:
	rm -rf $(FLAT_INPUT_CASE)
	mkdir -p $(FLAT_INPUT_CASE)/signoff/layout
	ln -s $(abspath $(LANE_FLAT_SIGNOFF))/layout/final.v $(FLAT_INPUT_CASE)/signoff/layout/final.v
	@if $(MAKE) --no-print-directory lane-flat-timing OWN_DIR=$(FLAT_INPUT_CASE) \
	     LANE_FLAT_SIGNOFF=$(FLAT_INPUT_CASE)/signoff > $(FLAT_INPUT_CASE)/missing.log 2>&1; then \
	  echo "FAIL  the flat timing passed without the lane's parasitics"; exit 1; \
	fi; \
	grep -m1 '^ERROR missing lane sign-off output' $(FLAT_INPUT_CASE)/missing.log || \
	  { echo "FAIL  the miss is not the missing parasitics'"; exit 1; }; \
	if $(MAKE) --no-print-directory lane-flat-timing OWN_DIR=$(FLAT_INPUT_CASE) \
	     LANE_FUNC_SDC=tests/cases/flat_timing/ideal_reference.sdc > $(FLAT_INPUT_CASE)/ideal.log 2>&1; then \
	  echo "FAIL  the flat timing passed budgets that ignore the tree"; exit 1; \
	fi; \
	grep -m1 '^ERROR the SDC named no reference register' $(FLAT_INPUT_CASE)/ideal.log || \
	  { echo "FAIL  the miss is not the ideal reference's"; exit 1; }; \
	grep '^MISS  flat_timing_lane_func_' $(FLAT_INPUT_CASE)/ideal.log; \
	echo "pass  the flat timing fails without parasitics and on budgets that ignore the tree"

# Crossing report
# The document is generated from the flat sessions of both levels and names
# the run that they timed (RUN=top-24).
CROSSINGS_DOC  ?= doc/crossings.rst
CROSSINGS_SDCS  = top.func=$(TOP_FUNC_SDC) top.shift=$(TOP_SHIFT_SDC) \
                  lane.func=$(LANE_FUNC_SDC) lane.shift=$(LANE_SHIFT_SDC)

.PHONY: crossings crossings-case
crossings:
	@test -n "$(RUN)" || { echo "crossings: name the run, as in RUN=top-24"; exit 1; }
	tclsh flow/signoff/crossings.tcl $(RUN) $(OWN_DIR)/top $(OWN_DIR)/lane $(CROSSINGS_DOC) $(CROSSINGS_SDCS)

# The generator must refuse a result file that lacks its group section.
CROSSINGS_CASE := $(OWN_DIR)/crossings_case

crossings-case:
	rm -rf $(CROSSINGS_CASE) && mkdir -p $(CROSSINGS_CASE)
	cp -r $(OWN_DIR)/top $(OWN_DIR)/lane $(CROSSINGS_CASE)/
	cp tests/cases/crossings/shift_FF.txt $(CROSSINGS_CASE)/top/
	@if tclsh flow/signoff/crossings.tcl case $(CROSSINGS_CASE)/top $(CROSSINGS_CASE)/lane \
	     $(CROSSINGS_CASE)/crossings.rst $(CROSSINGS_SDCS) > $(CROSSINGS_CASE).log 2>&1; then \
	  echo "FAIL  the generator took a result file without its group section"; exit 1; \
	fi; \
	cat $(CROSSINGS_CASE).log; \
	grep -q 'shift_FF.txt has no group section' $(CROSSINGS_CASE).log || { echo "FAIL  it failed for another reason"; exit 1; }; \
	echo "pass  the generator refuses the bad result file"

# Floorplan figures
# The floorplan check of the placed design runs again on the routed DEF
# for the channels and chains, and the figures script adds the region
# utilization, SLVT share and IR split.
define floorplan_figures
mkdir -p $(OWN_DIR)/$(1)
status=0; \
LEVEL=$(1) DEF_FILE=$(2) CONFIG_FILE=flow/$(1)/config.mk LEF_FILES="$(3)" \
  openroad -no_splash -exit flow/check_floorplan.tcl > $(OWN_DIR)/$(1)/check_floorplan.log 2>&1 || status=1; \
grep -E '^(FAIL|check_floorplan)' $(OWN_DIR)/$(1)/check_floorplan.log || echo "FAIL  check_floorplan did not run"; \
LEVEL=$(1) DEF_FILE=$(2) LEF_FILES="$(3)" \
  LANE_REPORT=$(LANE_SIGNOFF)/report.json LANE_GDS=$(LANE_FINAL)/adcbe_lane.gds \
  TOP_REPORT=$(TOP_SIGNOFF)/report.json TOP_GDS=$(TOP_FINAL)/adcbe.gds \
  openroad -no_splash -exit flow/signoff/floorplan_figures.tcl > $(OWN_DIR)/$(1)/floorplan_figures.log 2>&1 || status=1; \
grep -E '^(pass|note|MISS|floorplan_figures)' $(OWN_DIR)/$(1)/floorplan_figures.log; \
exit $$status
endef

lane-floorplan-figures:
	$(call floorplan_figures,lane,$(LANE_FINAL_DEF),$(LANE_LEFS))

top-floorplan-figures:
	$(call floorplan_figures,top,$(TOP_FINAL_DEF),$(TOP_LEFS))

# Flat static IR drop
# The lanes' cells and supply wiring are put into the top's layout, and the
# drop of both levels together is held to the specification's 3%. The power
# of each cell is its level's sign-off figure, so this runs after both
# sign-off runs on the same build, as make signoff orders them.
FLAT_IR_DIR := $(OWN_DIR)/flat_ir
TOP_POWER   ?= $(TOP_SIGNOFF)/power/instances.tsv
LANE_POWER  ?= $(LANE_SIGNOFF)/power/instances.tsv

top-flat-ir:
	rm -rf $(FLAT_IR_DIR) && mkdir -p $(FLAT_IR_DIR)
	python3 flow/signoff/flat_ir_def.py $(TOP_FINAL_DEF) $(LANE_FINAL_DEF) $(FLAT_IR_DIR)/flat.def \
	  > $(FLAT_IR_DIR)/flat_def.log 2>&1 || { cat $(FLAT_IR_DIR)/flat_def.log; exit 1; }
	status=0; \
	DEF_FILE=$(FLAT_IR_DIR)/flat.def LEF_FILES="$(CELL_LEFS) $(SRAM_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  TOP_POWER=$(TOP_POWER) LANE_POWER=$(LANE_POWER) CONFIG_FILE=signoff/adcbe.limits.toml \
	  RESULT_DIR=$(FLAT_IR_DIR) LIMIT_PCT=3 VOLTS=0.7 \
	  $(IR_SESSION) flow/signoff/flat_ir.tcl \
	  > $(FLAT_IR_DIR)/flat_ir.log 2>&1 || status=1; \
	grep -E '^(pass|MISS|flat_ir)' $(FLAT_IR_DIR)/flat_ir.log || echo "FAIL  flat_ir did not run"; \
	rm -f $(FLAT_IR_DIR)/flat.def; \
	exit $$status

# Scan shift
lane-scan-shift:
	SIMULATE="$(SCAN_SIMULATE)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  flow/signoff/scan_shift.sh lane $(OWN_DIR)/scan_lane $(LANE_FLAT_V)

top-scan-shift:
	SIMULATE="$(SCAN_SIMULATE)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  flow/signoff/scan_shift.sh top $(OWN_DIR)/scan_top $(TOP_FLAT_V) $(LANE_FLAT_V)

divider-sim:
	tools/run_divider_sim.sh

# Decimator against release 1.0
# The regrouped decimator and output stage run beside those of release 1.0
# on random lane words and must give the same frames. Each fault case must
# fail.
DECIMATOR_CASES := head_ring tail_stage word_order

.PHONY: decimator-compare decimator-compare-cases
decimator-compare:
	tools/run_decimator_compare.sh

decimator-compare-cases:
	@for fault in $(DECIMATOR_CASES); do \
	  if tools/run_decimator_compare.sh $$fault > /dev/null 2>&1; then \
	    echo "FAIL  fault case $$fault passed"; exit 1; \
	  fi; \
	  echo "pass  fault case $$fault fails"; \
	done

# Every check runs even when an earlier one failed
OWN_CHECKS := lane-flat-timing top-flat-timing lane-floorplan-figures top-floorplan-figures \
              top-flat-ir lane-scan-shift top-scan-shift divider-sim

own-checks:
	@mkdir -p $(OWN_DIR)
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "FAIL  $$check"; }; \
	done; \
	echo "own checks: $$failed of $(words $(OWN_CHECKS)) failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Buffer classes
# ----------------------------------------------------------------------------
# The buffers and inverters that layout added at the top, counted by the
# nets they serve, at placement and after the ECO. It reads the builds'
# results and builds nothing.

BUFFER_DIR      := $(OWN_DIR)/buffers
BUFFER_NETLIST  ?= $(TOP_NETLIST)
BUFFER_PLACED   ?= $(TOP_PLACED)
BUFFER_FINAL    ?= $(TOP_FINAL_DEF)
BUFFER_LANE_LEF ?= $(LANE_ABSTRACT)/adcbe_lane.lef
BUFFER_LEFS     := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(SRAM_LEFS) $(BUFFER_LANE_LEF)

# Flow against sign-off
# The flow's timer reads the final top and the sign-off's own parasitics, one
# session a mode and corner, with the flow's libraries and SDC and the timer
# settings of TOP_CORRELATION_SETTINGS (empty for the flow as it is). The
# comparison fails where an endpoint within 50 ps of its limit differs from
# the sign-off's by more than 10 ps, or where an input is missing.
TOP_CORRELATION          := $(OWN_DIR)/correlation
TOP_CORRELATION_DB       ?= $(TOP_VIEW_ODB)
TOP_CORRELATION_SETTINGS ?= flow/signoff/port_budgets.tcl

.PHONY: top-correlation top-correlation-case
top-correlation:
	rm -rf $(TOP_CORRELATION) && mkdir -p $(TOP_CORRELATION)
	for mode in func shift; do for corner in SS FF; do \
	  role=slow; [ $$corner = FF ] && role=fast; \
	  sdc=$(TOP_FUNC_SDC); [ $$mode = shift ] && sdc=$(TOP_SHIFT_SDC); \
	  CORRELATE_DB=$(TOP_CORRELATION_DB) CORRELATE_CORNER=$$role CORRELATE_SDC=$$sdc \
	  CORRELATE_SLOW_LIBS="$(call view_libs,SS) $(SRAM_LIBS) $(LANE_ABSTRACT)/adcbe_lane.slow.lib" \
	  CORRELATE_FAST_LIBS="$(call view_libs,FF) $(SRAM_LIBS) $(LANE_ABSTRACT)/adcbe_lane.fast.lib" \
	  CORRELATE_WIRES=$(TOP_SIGNOFF)/parasitics/$$corner.spef \
	  CORRELATE_SETTINGS=$(TOP_CORRELATION_SETTINGS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  CORRELATE_OUT=$(TOP_CORRELATION)/$${mode}_$$corner.txt \
	    $(TIMING_SESSION) flow/signoff/correlate.tcl > $(TOP_CORRELATION)/$${mode}_$$corner.log 2>&1 || \
	    rm -f $(TOP_CORRELATION)/$${mode}_$$corner.txt; \
	done; done
	python3 flow/signoff/correlate.py --require $(TOP_SIGNOFF)/timing $(TOP_CORRELATION)

# The comparison must fail on a truncated line of the flow's slacks.
top-correlation-case:
	mkdir -p $(OWN_DIR)
	@if python3 flow/signoff/correlate.py tests/cases/correlation/signoff tests/cases/correlation/bad \
	     --modes func --corners SS > $(OWN_DIR)/correlation_case.log 2>&1; then \
	  echo "FAIL  the comparison passed a truncated line"; exit 1; \
	fi; \
	grep '^FAIL .*unparsed line' $(OWN_DIR)/correlation_case.log

.PHONY: top-buffer-classes
top-buffer-classes:
	mkdir -p $(BUFFER_DIR)
	python3 flow/signoff/buffer_classes.py --netlist $(BUFFER_NETLIST) \
	  $(foreach lef,$(BUFFER_LEFS),--lef $(lef)) \
	  --stage placed=$(BUFFER_PLACED) --stage final=$(BUFFER_FINAL) \
	  --out $(BUFFER_DIR) > $(BUFFER_DIR)/buffer_classes.log 2>&1 || \
	  { cat $(BUFFER_DIR)/buffer_classes.log; exit 1; }
	cat $(BUFFER_DIR)/buffer_classes.txt

# The count must stop on a net line that it can't parse and on an unknown
# master, each in a small DEF of its own.
BUFFER_CASE := tests/cases/buffer_classes

.PHONY: top-buffer-classes-case
top-buffer-classes-case:
	@for bad in unparsed_line:'unparsed net line' unknown_master:'unknown master'; do \
	  log=$(OWN_DIR)/buffer_classes_case_$${bad%%:*}.log; mkdir -p $(OWN_DIR); \
	  if $(MAKE) --no-print-directory top-buffer-classes OWN_DIR=$(OWN_DIR)/buffer_classes_case \
	       BUFFER_NETLIST=$(BUFFER_CASE)/small.v BUFFER_PLACED=$(BUFFER_CASE)/good.def \
	       BUFFER_FINAL=$(BUFFER_CASE)/$${bad%%:*}.def > $$log 2>&1; then \
	    echo "FAIL  the count took $${bad%%:*}.def"; exit 1; \
	  fi; \
	  grep -q "$${bad#*:}" $$log || { echo "FAIL  $${bad%%:*}.def failed for another reason"; cat $$log; exit 1; }; \
	  grep ERROR $$log; \
	done; \
	echo "pass  the count refuses both bad inputs"

# ck_tx delay count trial
# Each count of delay buffers on the ck_tx mux's scan_clk input builds the
# clock tree and global routes of the placed top in a flow variant of its
# own (delayN), with the flow's repairs. Each variant is then timed on its
# global routes, one session a mode and corner, and its buffers counted by
# class; delay_trial.py writes the table and fails on a missing figure.
TRIAL_COUNTS  ?= 0 1 2 3 4 5 6
TRIAL_JOBS    ?= 3
TRIAL_THREADS ?= 4
TRIAL_DIR     := $(OWN_DIR)/delay_trial

.PHONY: top-delay-trial
top-delay-trial: $(TOP_PLACED)
	rm -rf $(TRIAL_DIR) && mkdir -p $(TRIAL_DIR)
	printf '%s\n' $(TRIAL_COUNTS) | xargs -P $(TRIAL_JOBS) -I {} bash -c '\
	  count={}; variant=delay$$count; results=$(TOP_WORK)/results/asap7/adcbe/$$variant; \
	  out=$(TRIAL_DIR)/$$variant; mkdir -p $$out; \
	  rm -rf $$results $(TOP_WORK)/logs/asap7/adcbe/$$variant $(TOP_WORK)/reports/asap7/adcbe/$$variant \
	    $(TOP_WORK)/objects/asap7/adcbe/$$variant; mkdir -p $$results; \
	  cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_RESULTS)/3_place.odb \
	    $(TOP_RESULTS)/3_place.sdc $$results/; \
	  $(call ORFS,top,$(TOP_WORK),$(TOP_NETLIST),$(TOP_SDC)) NUM_CORES=$(TRIAL_THREADS) \
	    FLOW_VARIANT=$$variant TX_SHIFT_DELAY_BUFFERS=$$count do-cts do-grt > $$out/flow.log 2>&1 || exit 1; \
	  ODB_FILE=$$results/5_1_grt.odb DEF_FILE=$$out/5_1_grt.def \
	    $(LAYOUT_SESSION) flow/common/export_def.tcl > $$out/export_def.log 2>&1 || exit 1; \
	  for run in shift:SS shift:FF func:SS; do \
	    mode=$${run%:*}; corner=$${run#*:}; sdc=$(TOP_FUNC_SDC); [ $$mode = shift ] && sdc=$(TOP_SHIFT_SDC); \
	    libs="$(call view_libs,SS) $(SRAM_LIBS) $(LANE_ABSTRACT)/adcbe_lane.slow.lib"; \
	    [ $$corner = FF ] && libs="$(call view_libs,FF) $(SRAM_LIBS) $(LANE_ABSTRACT)/adcbe_lane.fast.lib"; \
	    TRIAL_DB=$$results/5_1_grt.odb TRIAL_MODE=$$mode TRIAL_SDC=$$sdc TRIAL_LIBS="$$libs" \
	    PLATFORM_DIR=$(PLATFORM_DIR) TRIAL_OUT=$$out/$${mode}_$$corner.txt \
	      $(TIMING_SESSION) flow/signoff/delay_trial.tcl > $$out/$${mode}_$$corner.log 2>&1 || exit 1; \
	  done; \
	  python3 flow/signoff/buffer_classes.py --netlist $(BUFFER_NETLIST) \
	    $(foreach lef,$(BUFFER_LEFS),--lef $(lef)) --stage placed=$(BUFFER_PLACED) \
	    --stage grt=$$out/5_1_grt.def --out $$out > $$out/buffer_classes.log 2>&1 || exit 1; \
	  cp $(TOP_WORK)/logs/asap7/adcbe/$$variant/5_1_grt.log $$out/5_1_grt.log'
	python3 flow/signoff/delay_trial.py $(TRIAL_DIR) $(TRIAL_COUNTS) | tee $(TRIAL_DIR)/table.txt

# The table must stop on a truncated arrival line and take a whole case.
TRIAL_CASE := tests/cases/delay_trial

.PHONY: top-delay-trial-case
top-delay-trial-case:
	python3 flow/signoff/delay_trial.py $(TRIAL_CASE)/good 0
	@if python3 flow/signoff/delay_trial.py $(TRIAL_CASE)/bad 0 > $(BUILD)/delay_trial_case.log 2>&1; then \
	  echo "FAIL  the table took a truncated arrival line"; exit 1; \
	fi; \
	grep '^FAIL .*unparsed line' $(BUILD)/delay_trial_case.log

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level from its sources to GDS, then the sign-off command on each
# level (lane first, because the top's levels check reads the lane's run)
# and the own checks. Every step runs, and the target fails if any failed.

.PHONY: signoff
signoff:
	@failed=0; \
	step() { "$$@" || { failed=$$((failed + 1)); echo "FAIL  $$*"; }; }; \
	step $(MAKE) --no-print-directory lane-route; \
	step $(MAKE) --no-print-directory lane-abstract; \
	step $(MAKE) --no-print-directory top-route; \
	step $(MAKE) --no-print-directory top-eco; \
	step signoff run signoff/adcbe_lane.toml --out $(LANE_SIGNOFF); \
	step signoff run signoff/adcbe.toml --out $(TOP_SIGNOFF); \
	step $(MAKE) --no-print-directory own-checks; \
	echo "signoff: $$failed steps failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, LEF, netlist, Liberty and SPEF at SS and FF, and an SDC for each
# mode, of both levels, from the final databases. The target builds nothing,
# so a missing database fails it. The top is timed with the lane views that
# the same target writes, and the lane pin order is checked against the
# lane LEF just written.

VIEWS_DIR     := $(BUILD)/views
VIEWS_PYTHON  := $(or $(PYTHON_EXE),python3)
LANE_VIEW_LEF := $(VIEWS_DIR)/lane/adcbe_lane.lef
LANE_PINS_DOC := doc/lane_pins.rst
LANE_VIEW_ODB ?= $(LANE_RESULTS)/6_final.odb
LANE_VIEW_GDS ?= $(LANE_FINAL)/adcbe_lane.gds
TOP_VIEW_ODB  ?= $(TOP_ECO_RESULTS)/6_final.odb
TOP_VIEW_GDS  ?= $(TOP_FINAL)/adcbe.gds

# One corner's cell libraries, as the flow reads them
view_libs = $(filter-out %FAKE.lib %_250407.lib.gz,$(foreach vt,L R SL,\
            $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_$(1)_nldm_*.lib*))))

# Arguments: level, design, database, GDS, the two mode SDCs, extra SS and
# FF libraries, cells that the GDS must hold (CELL=GDS of their own level)
# and cells that have no layout.
define write_views
SESSION="$(LAYOUT_SESSION)" PYTHON=$(VIEWS_PYTHON) DESIGN_NAME=$(2) ODB_FILE=$(3) GDS_FILE=$(4) \
  FUNC_SDC=$(strip $(5)) SHIFT_SDC=$(strip $(6)) SS_LIBS="$(call view_libs,SS) $(7)" FF_LIBS="$(call view_libs,FF) $(8)" \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules GDS_HOLDS="$(9)" GDS_NO_LAYOUT="$(10)" \
  FORBID_TEXT="$(CURDIR) $$(readlink -f $(BUILD)) build/" \
  flow/views/write_views.sh $(1) $(VIEWS_DIR)/$(1)
endef

.PHONY: views lane-pins lane-pins-check lane-pins-check-bad
views:
	@status=0; \
	$(call write_views,lane,adcbe_lane,$(LANE_VIEW_ODB),$(LANE_VIEW_GDS),\
	  $(LANE_FUNC_SDC),$(LANE_SHIFT_SDC),,,,) || status=1; \
	$(call write_views,top,adcbe,$(TOP_VIEW_ODB),$(TOP_VIEW_GDS),\
	  $(TOP_FUNC_SDC),$(TOP_SHIFT_SDC),$(SRAM_LIBS) $(VIEWS_DIR)/lane/adcbe_lane.SS.lib,\
	  $(SRAM_LIBS) $(VIEWS_DIR)/lane/adcbe_lane.FF.lib,adcbe_lane=$(VIEWS_DIR)/lane/adcbe_lane.gds,\
	  $(SRAM_NAMES)) \
	  || status=1; \
	$(VIEWS_PYTHON) flow/views/lane_pins.py check $(LANE_VIEW_LEF) $(LANE_PINS_DOC) || status=1; \
	exit $$status

# Pin order table, written again after a floorplan change
lane-pins:
	$(VIEWS_PYTHON) flow/views/lane_pins.py write $(LANE_VIEW_LEF) $(LANE_PINS_DOC)

lane-pins-check:
	$(VIEWS_PYTHON) flow/views/lane_pins.py check $(LANE_VIEW_LEF) $(LANE_PINS_DOC)

# The check must fail, naming the pin, on a lane LEF with one pin moved
lane-pins-check-bad:
	@test -f $(LANE_VIEW_LEF) || { echo "FAIL  missing $(LANE_VIEW_LEF), run make views first"; exit 1; }
	@set +e; \
	output=$$(sed -f tests/cases/lane_pins/moved_pin.sed $(LANE_VIEW_LEF) | \
	  $(VIEWS_PYTHON) flow/views/lane_pins.py check - $(LANE_PINS_DOC)); \
	status=$$?; \
	echo "$$output"; \
	if [ $$status -eq 1 ] && grep -q 'ring_data\[0\]' <<< "$$output"; then \
	  echo "pass  the pin order check fails on the moved pin ring_data[0]"; \
	else \
	  echo "FAIL  the pin order check gave status $$status on the moved pin"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Help
# ----------------------------------------------------------------------------

.PHONY: help
help:
	@echo "Stages:   lane-synth lane-place lane-route lane-abstract top-synth top-place top-route"
	@echo "          top-eco"
	@echo "Checks:   lane-equiv lane-equiv-placed top-equiv top-equiv-placed"
	@echo "          lane-check top-check lane-place-check lane-report top-report"
	@echo "          lane-route-report top-route-report"
	@echo "Own:      own-checks lane-flat-timing top-flat-timing lane-floorplan-figures"
	@echo "          top-floorplan-figures top-flat-ir lane-scan-shift top-scan-shift divider-sim"
	@echo "          top-buffer-classes top-buffer-classes-case"
	@echo "          decimator-compare decimator-compare-cases top-band-demand"
	@echo "Sign-off: signoff"
	@echo "Views:    views lane-pins lane-pins-check lane-pins-check-bad"
	@echo "CI:       ci"
	@echo "Pictures: images unit-image congestion-image"
