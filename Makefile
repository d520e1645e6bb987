SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
# SPEED GRADES AND LAYOUTS
# GRADE is empty for the 1.0 GHz grade, fast for the 1.2 GHz grade and compact for the area-recovery
# derivative of the 1.0 GHz grade in a smaller outline, wide for the derivative of the 1.0 GHz grade whose
# line buffers stand on 256 x 256 macros. Each is built by the same scripts into its own folder. The 1.2 GHz
# grade has its own constraints, in which only clk_core's functional period differs; the derivatives run at
# 1.0 GHz and take the 1.0 GHz constraints. The wide derivative has its own design file, which names its own
# line buffer. What else differs stands in flow/config.mk, flow/backend.mk and tools/ with its reason.
GRADE ?=
GRADE_SUFFIX = $(if $(GRADE),_$(GRADE))
# The suffix of the constraint and design files, which follow clk_core's period.
PERIOD_SUFFIX = $(if $(filter fast,$(GRADE)),_fast)
RUN ?= build/flow$(if $(GRADE),-$(GRADE))
DESIGN_JSON ?= $(if $(filter wide,$(GRADE)),design_wide.json,design.json)
export LINEBUF_MACRO = $(if $(filter wide,$(GRADE)),fakeram7_256x256,fakeram_256x128)
# The flow SDC leaves scan_en and test_mode free, so that shift paths are timed and repaired too.
FLOW_SDC ?= constraints/flow$(PERIOD_SUFFIX).sdc

TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)")).get("top", "igloolik_cmp"))' 2>/dev/null)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc", [])))' 2>/dev/null)

# The simulation checks of each grade keep their own folder, so that the grades can run side by side.
CHECK_DIR ?= build/checks$(if $(GRADE),-$(GRADE))

include tools/tools.mk
include tools/layout.mk
include tools/checks.mk
include tools/power.mk

RUN_DIR := $(abspath $(RUN))
STAMPS := $(RUN_DIR)/stamps
SYNTH_DIR := $(RUN_DIR)/synth
RESULTS := $(RUN_DIR)/results/asap7/igloolik_cmp/base

# The platform sets its own list, so the barred cells go on the command line.
# The tree builder sizes the RVT clock gates, so that a gate drives its registers without a buffer.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG*DC* ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL DFFHQx4* DFFLQx4* DFFASRHQN*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  GRADE=$(GRADE) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(RUN_DIR) NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(PNR_EXE) \
  SYNTH_NETLIST_FILES=$(SYNTH_DIR)/netlist.v SDC_FILE=$(abspath $(FLOW_SDC)) DONT_USE_CELLS="$(DONT_USE)" \
  CONSTRAINTS_SDC=$(abspath $(FLOW_SDC)) $(PNR_FLOW_VARS)

# The clock tree and later stages read their settings from flow/backend.mk, which includes the rest.
ORFS_BACKEND = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/backend.mk
ROUTE_CORES ?= 8

FLOORPLAN_SCRIPTS = flow/config.mk flow/floorplan.py flow/floorplan_size.tcl flow/pins.tcl flow/scan_swap.tcl \
  flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/floorplan_done.tcl flow/check_supply.tcl \
  flow/check_macros.tcl flow/write_def.tcl
GLOBAL_SCRIPTS = flow/config.mk flow/global_place_done.tcl flow/scan_stitch.tcl flow/spares.tcl flow/write_def.tcl
PLACE_SCRIPTS = flow/config.mk flow/place_legalize.tcl flow/place_done.tcl flow/check_supply.tcl flow/write_def.tcl flow/report_place.tcl
CTS_SCRIPTS = flow/backend.mk flow/cts_prepare.tcl flow/cts_done.tcl flow/hold_classes.tcl flow/hold_repair.tcl flow/report_stage.tcl tools/layout.mk
GROUTE_SCRIPTS = flow/backend.mk flow/groute_prepare.tcl flow/hold_repair.tcl flow/write_def.tcl flow/report_stage.tcl tools/layout.mk
ROUTE_SCRIPTS = flow/backend.mk flow/route_done.tcl tools/layout.mk
FINAL_SCRIPTS = flow/backend.mk flow/final_rc.tcl flow/write_def.tcl flow/report_stage.tcl scripts/spare_report.py

.PHONY: congestion-map synth floorplan place-global place cts groute route final layout-reports integration-report pictures doc-pictures handoff signoff ci-flow equivalence picture report check-floorplan clean-flow ci ci-model ci-bench ci-early FORCE
FORCE:

# CONTENT STAMPS
# A stage runs again only when the hash of its inputs changes; dates do not count.
# $(1) stage, $(2) input files, $(3) words that also count, $(4) stages before it
define stamp
$(STAMPS)/$(1).sha: FORCE $(4)
	@mkdir -p $(STAMPS)
	@test -n "$(strip $(2))" && for input in $(2); do test -f $$$$input || { echo "missing input $$$$input"; exit 1; }; done
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

$(eval $(call stamp,synth,$(RTL_FILES) $(FLOW_SDC) constraints/common.sdc $(SYNTH_SCRIPT) tools/tools.mk,$(TOP) $(GRADE) $(SYNTH_CLOCK_GATE_BITS) $(RTL_INCLUDES) $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)))
$(eval $(call stamp,floorplan,$(SYNTH_DIR)/netlist.v $(FLOW_SDC) $(FLOORPLAN_SCRIPTS),$(DONT_USE),$(STAMPS)/synth.done))
$(eval $(call stamp,place-global,$(STAMPS)/floorplan.sha $(GLOBAL_SCRIPTS),$(SPARE_PATH_PLACES),$(STAMPS)/floorplan.sha))
$(eval $(call stamp,place,$(STAMPS)/place-global.sha $(PLACE_SCRIPTS),,$(STAMPS)/place-global.sha))
$(eval $(call stamp,cts,$(STAMPS)/place.sha $(CTS_SCRIPTS),,$(STAMPS)/place.sha))
$(eval $(call stamp,groute,$(STAMPS)/cts.sha $(GROUTE_SCRIPTS),,$(STAMPS)/cts.sha))
$(eval $(call stamp,route,$(STAMPS)/groute.sha $(ROUTE_SCRIPTS),$(ROUTE_CORES),$(STAMPS)/groute.sha))
$(eval $(call stamp,final,$(STAMPS)/route.sha $(FINAL_SCRIPTS),,$(STAMPS)/route.sha))

# SYNTHESIS
synth: $(STAMPS)/synth.done
$(STAMPS)/synth.done: $(STAMPS)/synth.sha
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN_JSON)"; exit 1; }
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call synth_command,$(SYNTH_DIR))
	touch $@

$(SYNTH_DIR)/netlist.v: $(STAMPS)/synth.done

# FLOORPLAN
floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sha
	rm -f $(STAMPS)/place-global.done $(STAMPS)/place.done
	$(ORFS) do-yosys do-1_synth
	$(ORFS) do-floorplan
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl STAGE_DB=2_floorplan.odb RUN_LOG_NAME_STEM=2_floorplan_def
	touch $@

# PLACEMENT
place-global: $(STAMPS)/place-global.done
$(STAMPS)/place-global.done: $(STAMPS)/place-global.sha $(STAMPS)/floorplan.done
	rm -f $(STAMPS)/place.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl STAGE_DB=3_3_place_gp.odb RUN_LOG_NAME_STEM=3_3_place_gp_def
	touch $@

place: $(STAMPS)/place.done
$(STAMPS)/place.done: $(STAMPS)/place.sha $(STAMPS)/place-global.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl STAGE_DB=3_place.odb RUN_LOG_NAME_STEM=3_place_def
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_report
	touch $@

report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_report

# STAGE SUMMARY
# $(1) stage database, $(2) its constraints, $(3) more variables
define report_stage
	$(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl STAGE_DB=$(1) STAGE_SDC=$(2) $(3) \
	  RUN_LOG_NAME_STEM=$(basename $(1))_report
endef

# CLOCK TREE
cts: $(STAMPS)/cts.done
$(STAMPS)/cts.done: $(STAMPS)/cts.sha $(STAMPS)/place.done
	rm -f $(STAMPS)/groute.done $(STAMPS)/route.done $(STAMPS)/final.done
	$(ORFS_BACKEND) do-4_1_cts do-4_cts
	$(call report_stage,4_cts.odb,4_cts.sdc)
	touch $@

# ROUTING
groute: $(STAMPS)/groute.done
$(STAMPS)/groute.done: $(STAMPS)/groute.sha $(STAMPS)/cts.done
	rm -f $(STAMPS)/route.done $(STAMPS)/final.done
	$(ORFS_BACKEND) do-5_1_grt
	$(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl STAGE_DB=5_1_grt.odb RUN_LOG_NAME_STEM=5_1_grt_def
	$(call report_stage,5_1_grt.odb,5_1_grt.sdc)
	touch $@

route: $(STAMPS)/route.done
$(STAMPS)/route.done: $(STAMPS)/route.sha $(STAMPS)/groute.done
	rm -f $(STAMPS)/final.done
	$(ORFS_BACKEND) NUM_CORES=$(ROUTE_CORES) do-5_2_route
	$(ORFS_BACKEND) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# FINISHING
FINAL_SPEF = slow 6_final.spef fast 6_final.spef
final: $(STAMPS)/final.done
$(STAMPS)/final.done: $(STAMPS)/final.sha $(STAMPS)/route.done
	$(ORFS_BACKEND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS_BACKEND) do-gds
	$(call report_stage,6_final.odb,6_final.sdc,STAGE_SPEF="$(FINAL_SPEF)")
	python3 scripts/spare_report.py list --def $(RESULTS)/6_final.def --out $(RESULTS)/spares.tsv
	touch $@

# LAYOUT REPORTS
# Hold buffers by the class of path that they serve, and the paths that need them once they are taken out;
# each SRAM's clock lead, input hold buffers and write and read slack; the cells by kind at each stage; and
# the signal wire by layer.
REPORT_RUN = $(ORFS_BACKEND) run FLOW_SCRIPT_DIR=$(CURDIR)/flow
KIND_STAGES = 1_synth 3_place 4_cts 5_1_grt 6_final
layout-reports: final
	$(REPORT_RUN) RUN_SCRIPT=$(CURDIR)/flow/report_hold.tcl STAGE_DB=6_final.odb STAGE_SDC=6_final.sdc \
	  STAGE_SPEF="$(FINAL_SPEF)" MODE_SDC_DIR=$(CURDIR)/constraints RUN_LOG_NAME_STEM=6_final_hold
	$(REPORT_RUN) RUN_SCRIPT=$(CURDIR)/flow/report_sram.tcl STAGE_DB=5_1_grt.odb STAGE_SDC=5_1_grt.sdc \
	  RUN_LOG_NAME_STEM=5_1_grt_sram
	$(REPORT_RUN) RUN_SCRIPT=$(CURDIR)/flow/report_sram.tcl STAGE_DB=6_final.odb STAGE_SDC=6_final.sdc \
	  STAGE_SPEF="$(FINAL_SPEF)" RUN_LOG_NAME_STEM=6_final_sram
	$(REPORT_RUN) RUN_SCRIPT=$(CURDIR)/flow/report_tree.tcl STAGE_DB=6_final.odb STAGE_SDC=6_final.sdc \
	  STAGE_SPEF="$(FINAL_SPEF)" TREE_CLOCK=clk_core RUN_LOG_NAME_STEM=6_final_tree
	rm -f $(RUN_DIR)/reports/asap7/igloolik_cmp/base/cell_kinds.txt
	for stage in $(KIND_STAGES); do \
	  $(REPORT_RUN) RUN_SCRIPT=$(CURDIR)/flow/report_kinds.tcl STAGE_DB=$$stage.odb RUN_LOG_NAME_STEM=$${stage}_kinds; \
	done
	python3 scripts/wire_layers.py $(RESULTS)/6_final.def > $(RUN_DIR)/reports/asap7/igloolik_cmp/base/wire_layers.txt
	cat $(RUN_DIR)/reports/asap7/igloolik_cmp/base/{6_final_hold,5_1_grt_sram,6_final_sram,6_final_tree_clk_core,cell_kinds,wire_layers}.txt

# INTEGRATION FIGURES
# The latest scan_en arrival at a scan-enable pin at SS against the shift period, and each synchronizer of the
# RTL from its first to its second stage at SS: slack, the two flops' distance and the resolution time left
# (doc/integration.rst). It reads the final layout as it stands and builds nothing. Like the power report it
# takes sign-off's own extraction (SS and FF) where a sign-off run of the layout is there, and the layout
# tool's 6_final.spef otherwise; INTEGRATION_SPEF takes other files, and the report stops on a missing one.
INTEGRATION_SIGNOFF ?= $(wildcard build/signoff/$(TOP)$(GRADE_SUFFIX)/report.json)
INTEGRATION_SIGNOFF_DIR = $(abspath $(dir $(INTEGRATION_SIGNOFF)))
INTEGRATION_SPEF ?= $(if $(INTEGRATION_SIGNOFF),slow $(INTEGRATION_SIGNOFF_DIR)/parasitics/SS.spef \
  fast $(INTEGRATION_SIGNOFF_DIR)/parasitics/FF.spef,$(FINAL_SPEF))
INTEGRATION_FUNC_SDC ?= $(CURDIR)/constraints/func$(PERIOD_SUFFIX).sdc
INTEGRATION_SHIFT_SDC ?= $(CURDIR)/constraints/shift$(PERIOD_SUFFIX).sdc
integration-report:
	@test -f $(RESULTS)/6_final.odb || { echo "integration: no final layout in $(RESULTS)"; exit 1; }
	rm -f $(RUN_DIR)/reports/asap7/igloolik_cmp/base/6_final_integration.txt
	$(REPORT_RUN) RUN_SCRIPT=$(CURDIR)/flow/report_integration.tcl STAGE_DB=6_final.odb STAGE_SDC=6_final.sdc \
	  STAGE_SPEF="$(INTEGRATION_SPEF)" INTEGRATION_FUNC_SDC=$(abspath $(INTEGRATION_FUNC_SDC)) \
	  INTEGRATION_SHIFT_SDC=$(abspath $(INTEGRATION_SHIFT_SDC)) INTEGRATION_RTL="$(abspath $(RTL_FILES))" \
	  INTEGRATION_TOP=$(TOP) RUN_LOG_NAME_STEM=6_final_integration

# SETUP BY CLASS
# clk_core endpoints under CLASS_SLACK ps of setup slack at SS on the database of CLASS_STAGE, by path class
# and by unit.
CLASS_STAGE ?= 3_place
CLASS_MODE_SDC ?= $(CURDIR)/constraints/func$(PERIOD_SUFFIX).sdc
.PHONY: report-classes
report-classes:
	$(REPORT_RUN) RUN_SCRIPT=$(CURDIR)/flow/report_classes.tcl STAGE_DB=$(CLASS_STAGE).odb STAGE_SDC=$(CLASS_STAGE).sdc \
	  CLASS_MODE_SDC=$(CLASS_MODE_SDC) \
	  $(if $(filter 6_final,$(CLASS_STAGE)),STAGE_SPEF="$(FINAL_SPEF)") RUN_LOG_NAME_STEM=$(CLASS_STAGE)_classes

# POWER BY UNIT
# Power at TT on the bench workload by unit, registers, clock network and logic, with the clock gates' off
# shares. Where the sign-off record of the same layout is given, the total outside the macros must lie within
# 1% of it, unless POWER_EXPLAIN gives the reason.
POWER_WORK ?= $(RUN_DIR)/power
POWER_REPORT_DIR ?= $(RUN_DIR)/reports
POWER_SIGNOFF ?= $(wildcard build/signoff/$(TOP)$(GRADE_SUFFIX)/report.json)
# Sign-off prices its power on its own extraction of the final DEF, and the layout tool's 6_final.spef puts
# 8.7 to 8.9% more capacitance on the wires of every layout, so the report reads the TT parasitics of the
# sign-off run that it is compared with. The flow's extraction is taken only where no sign-off run is given,
# and then the total lies 0.7 to 1.1% high.
POWER_SPEF ?= $(if $(POWER_SIGNOFF),$(abspath $(dir $(POWER_SIGNOFF)))/parasitics/TT.spef,$(RESULTS)/6_final.spef)
# The workload runs clk_core at the grade's period.
POWER_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design$(PERIOD_SUFFIX).json"))["clocks"][0]["period_ns"])')
POWER_EXPLAIN ?=
.PHONY: power-report
power-report: final $(CELL_COPIES)
	@test -z "$(POWER_SPEF)" -o -f "$(POWER_SPEF)" || { echo "power: no parasitics at $(POWER_SPEF)"; exit 1; }
	$(call power_simulate,$(POWER_WORK),$(RESULTS))
	$(call power_analyze,$(POWER_WORK),$(RESULTS),$(POWER_SPEF))
	mkdir -p $(POWER_REPORT_DIR)
	python3 scripts/power_units.py --dir $(POWER_WORK) --out $(POWER_REPORT_DIR)/power_units \
	  --label "$(POWER_TEST), $(POWER_ACTIVITY) activity" $(if $(POWER_SIGNOFF),--signoff $(POWER_SIGNOFF)) \
	  $(if $(POWER_EXPLAIN),--explain "$(POWER_EXPLAIN)")

# CHECKS
# The area-recovery derivative is held to the 62% of its locked outline, and the wide derivative to the 53%
# of the 1.0 GHz die that it keeps, not to the 52% of the grades; each difference stands in signoff/pending.
CHECK_UTILIZATION = $(if $(filter compact,$(GRADE)),62,$(if $(filter wide,$(GRADE)),53,52))
CHECK_ARGS = --plan $(RUN_DIR)/objects/asap7/igloolik_cmp/base/floorplan_plan.json \
  --floorplan-def $(RESULTS)/2_floorplan.def --config flow/config.mk --grade "$(GRADE)" --utilization $(CHECK_UTILIZATION) --linebuf $(LINEBUF_MACRO)

check-floorplan: place
	python3 scripts/check_floorplan.py $(CHECK_ARGS) --def $(RESULTS)/3_place.def --chains $(RESULTS)/scan_chains_place.txt --legal

# Synthesis through global placement, with the checks that stop a landing.
ci-flow: place-global
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl STAGE_DB=3_3_place_gp.odb RUN_LOG_NAME_STEM=3_3_check
	python3 scripts/check_floorplan.py $(CHECK_ARGS) --def $(RESULTS)/3_3_place_gp.def --chains $(RESULTS)/scan_chains_place.txt
	$(MAKE) --no-print-directory equivalence EQUIV_DB=3_3_place_gp.odb

# EQUIVALENCE
EQUIV_DB ?= 3_place.odb
EQUIV_DIR = $(realpath $(RUN_DIR))/equivalence
equivalence:
	mkdir -p $(EQUIV_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl STAGE_DB=$(EQUIV_DB) NETLIST_OUT=$(EQUIV_DIR)/layout.v \
	  RUN_LOG_NAME_STEM=equivalence_netlist
	$(call equiv_command,$(EQUIV_DIR),$(EQUIV_DIR)/layout.v,$(SYNTH_DIR)/stages)

# PICTURE
picture: place
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$(shell command -v $(PICTURE_EXE)) \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl STAGE_DEF=3_place.def IMAGE=$(RUN_DIR)/place.png RUN_LOG_NAME_STEM=picture

# The routed layout, its clk_core network, its cells by unit, and the congestion of the macro band, which
# openroad routes again from the DEF of the global route stage.
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(ORFS_BACKEND) run OPENROAD_EXE=$(shell command -v $(PICTURE_EXE))
pictures: final
	$(PICTURE_RUN) RUN_SCRIPT=$(CURDIR)/flow/picture.tcl STAGE_DEF=6_final.def IMAGE=$(RUN_DIR)/route.png \
	  RUN_LOG_NAME_STEM=picture_route
	$(PICTURE_RUN) OR_ARGS=-gui RUN_SCRIPT=$(CURDIR)/flow/picture_congestion.tcl STAGE_DEF=5_1_grt.def \
	  IMAGE=$(RUN_DIR)/congestion.png RUN_LOG_NAME_STEM=picture_congestion
	$(PICTURE_RUN) OR_ARGS=-gui RUN_SCRIPT=$(CURDIR)/flow/picture_clock.tcl STAGE_DEF=6_final.def \
	  IMAGE=$(RUN_DIR)/clock.png RUN_LOG_NAME_STEM=picture_clock
	$(PICTURE_RUN) OR_ARGS=-gui RUN_SCRIPT=$(CURDIR)/flow/picture_units.tcl STAGE_DEF=6_final.def \
	  IMAGE=$(RUN_DIR)/units.png RUN_LOG_NAME_STEM=picture_units

# The congestion map of the whole die on the global routes of CONGESTION_STAGE, the macro band and the logic
# bands, and the placed cells by unit, as the floorplan of a layout is judged.
CONGESTION_STAGE ?= 5_1_grt
congestion-map: groute
	$(PICTURE_RUN) OR_ARGS=-gui RUN_SCRIPT=$(CURDIR)/flow/picture_congestion.tcl STAGE_DEF=$(CONGESTION_STAGE).def \
	  CONGESTION_AREA=die IMAGE=$(RUN_DIR)/congestion_die_$(CONGESTION_STAGE).png RUN_LOG_NAME_STEM=picture_congestion_die
	$(PICTURE_RUN) OR_ARGS=-gui RUN_SCRIPT=$(CURDIR)/flow/picture_units.tcl STAGE_DEF=3_place.def \
	  IMAGE=$(RUN_DIR)/units_place.png RUN_LOG_NAME_STEM=picture_units_place

# The small copies in doc/images are made from these pictures; they are the README's and the records'.
# Those of the 1.2 GHz grade and of the derivative take its name first.
PICTURE_PREFIX = doc/images/$(if $(GRADE),$(GRADE)_)
doc-pictures: pictures
	convert $(RUN_DIR)/route.png -resize 800x -colors 32 PNG8:$(PICTURE_PREFIX)routed.png
	convert $(RUN_DIR)/congestion.png -resize 800x -colors 32 PNG8:$(PICTURE_PREFIX)congestion.png
	convert $(RUN_DIR)/clock.png -resize 800x -colors 32 PNG8:$(PICTURE_PREFIX)clock.png
	convert $(RUN_DIR)/units.png -resize 800x -colors 32 PNG8:$(PICTURE_PREFIX)units.png

# HAND-OFF
# Each corner's timing view is written in a session of its own, since with both loaded the fast view
# takes the slow clock-to-output. The views come from a copy of the constraints without the input
# driving cells, which the model would otherwise count into every arc. Each revision gets a folder.
HANDOFF_WORK = $(RUN_DIR)/handoff
HANDOFF_DIR = build/handoff$(subst _,-,$(GRADE_SUFFIX))
VIEW_RUN = $(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl

# $(1) revision, $(2) flow variant, $(3) its results folder
define handoff_views
	rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	sed '/set_driving_cell/d' constraints/common.sdc > $(HANDOFF_WORK)/$(1)/common.sdc
	cp constraints/func$(PERIOD_SUFFIX).sdc $(HANDOFF_WORK)/$(1)/func.sdc
	cp constraints/shift$(PERIOD_SUFFIX).sdc $(HANDOFF_WORK)/$(1)/shift.sdc
	cp $(3)/6_final.gds $(HANDOFF_DIR)/$(1)/$(TOP).gds
	cp $(3)/6_final.v $(HANDOFF_DIR)/$(1)/$(TOP).v
	python3 scripts/spare_report.py list --def $(3)/6_final.def --out $(HANDOFF_DIR)/$(1)/$(TOP)_spares.tsv
	for corner in slow fast; do \
	  cp $(3)/6_final.spef $(HANDOFF_DIR)/$(1)/$(TOP)_$$corner.spef; \
	  $(VIEW_RUN) FLOW_VARIANT=$(2) CORNERS=$$corner VIEW_SDC=$(HANDOFF_WORK)/$(1)/func.sdc \
	    VIEW_LIB=$(abspath $(HANDOFF_DIR)/$(1))/$(TOP)_$$corner.lib RUN_LOG_NAME_STEM=handoff_$$corner; \
	done
	$(VIEW_RUN) FLOW_VARIANT=$(2) CORNERS=slow VIEW_SDC=$(HANDOFF_WORK)/$(1)/func.sdc \
	  VIEW_SDC_OUT=$(abspath $(HANDOFF_DIR)/$(1))/$(TOP)_func.sdc VIEW_LEF=$(abspath $(HANDOFF_DIR)/$(1))/$(TOP).lef \
	  RUN_LOG_NAME_STEM=handoff_func
	$(VIEW_RUN) FLOW_VARIANT=$(2) CORNERS=slow VIEW_SDC=$(HANDOFF_WORK)/$(1)/shift.sdc \
	  VIEW_SDC_OUT=$(abspath $(HANDOFF_DIR)/$(1))/$(TOP)_shift.sdc RUN_LOG_NAME_STEM=handoff_shift
	ls -l $(HANDOFF_DIR)/$(1)
endef

# The 1.2 GHz grade and the derivatives hand off their base and their ECO with new cells. The 1.2 GHz grade's
# LEF must be that of the 1.0 GHz grade, which make handoff builds first; the area-recovery derivative has a
# LEF of its own, and the wide derivative's is compared with the grades'.
handoff: final $(if $(GRADE),,eco-layout) eco-layout-cells
	$(call handoff_views,base,base,$(RESULTS))
	$(if $(GRADE),,$(call handoff_views,eco,$(ECO_VARIANT),$(ECO_RESULTS)))
	$(call handoff_views,eco_cells,$(ECO_CELLS_VARIANT),$(ECO_CELLS_RESULTS))
	$(if $(filter fast,$(GRADE)),cmp build/handoff/base/$(TOP).lef $(HANDOFF_DIR)/base/$(TOP).lef && echo "the grades' LEFs are the same")
	$(if $(GRADE),,$(MAKE) --no-print-directory GRADE=fast handoff)
	$(if $(filter wide,$(GRADE)),cmp -s build/handoff/base/$(TOP).lef $(HANDOFF_DIR)/base/$(TOP).lef \
	  && echo "the wide derivative's LEF is the grades' LEF" || echo "the wide derivative's LEF differs from the grades' LEF")
	$(if $(GRADE),,$(MAKE) --no-print-directory GRADE=compact handoff)
	$(if $(GRADE),,$(MAKE) --no-print-directory GRADE=wide handoff)

clean-flow:
	rm -rf $(RUN_DIR)

# CONTINUOUS INTEGRATION
# Every landing: the model's own tests and the cases against their generator, the bench with coverage and
# mutants, and for each layout the flow through global placement with its checks and proof and the early
# sign-off run. The steps run side by side, each into its own log, and the target fails if any of them failed.
CI_LAYOUTS = std fast compact wide
CI_STEPS = ci-model ci-bench ci-bench-wide ci-units $(addprefix ci-layout-,$(CI_LAYOUTS))
CI_CORES ?= 3

ci:
	@mkdir -p build && rm -f $(foreach step,$(CI_STEPS),build/$(step).log build/$(step).status)
	@for step in $(CI_STEPS); do \
	  { if $(MAKE) --no-print-directory NUM_CORES=$(CI_CORES) $$step > build/$$step.log 2>&1; then echo 0; else echo 1; fi \
	    > build/$$step.status; } & \
	done; wait
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat build/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); echo "PASSED: $$step (build/$$step.log)"; \
	  else failed=$$((failed + 1)); echo "FAILED: $$step (build/$$step.log)"; tail -30 build/$$step.log; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 model/test_model.py
	python3 model/make_cases.py --check
	python3 scripts/check_grades.py

# SIGN-OFF
# Both speed grades and the two derivatives are rebuilt as far as their stamps ask, and the base and ECO
# revisions of each are then judged by the sign-off command and the project's own checks, each layout into its
# own log. The 1.0 GHz base comes first, since the 1.2 GHz grade and the wide derivative are held to its
# outline, pins and grid. Two sign-off runs at a time fit the machine's memory, so the layouts take two lanes:
# the 1.0 GHz grade and then the wide derivative in one, the 1.2 GHz grade and then the area-recovery
# derivative in the other, the derivatives being built while the grades are judged.
# Every step runs, and the target fails if any of them failed. The metal-only revision has open items on its
# pending list, so it never takes --release; the revision with new cells is the delivered one, and the only
# ECO of the 1.2 GHz grade and of the derivatives.
SIGNOFF_GRADES = std fast compact wide
SIGNOFF_CONFIG = signoff/igloolik_cmp$(GRADE_SUFFIX).toml
SIGNOFF_LIMITS = signoff/igloolik_cmp$(GRADE_SUFFIX).limits.toml
BASE_RESULTS = $(abspath build/flow)/results/asap7/igloolik_cmp/base
SIGNOFF_STEPS = signoff-run signoff-sources signoff-scan signoff-reset signoff-targets \
  $(if $(filter fast wide,$(GRADE)),signoff-dropin) \
  $(if $(GRADE),,eco-signoff-run eco-signoff-checks eco-signoff-equivalence eco-signoff-targets) \
  eco-cells-signoff-run eco-cells-signoff-checks eco-cells-signoff-equivalence eco-cells-signoff-targets
SIGNOFF_LANES = build/.signoff-lane-grades build/.signoff-lane-derivatives
.PHONY: $(SIGNOFF_STEPS) signoff-grade
signoff:
	$(MAKE) --no-print-directory GRADE= final eco-rtl
	@rm -f build/signoff-{std,fast,compact,wide}.log
	@flock $(word 1,$(SIGNOFF_LANES)) $(MAKE) --no-print-directory GRADE= signoff-grade > build/signoff-std.log 2>&1 & \
	flock $(word 2,$(SIGNOFF_LANES)) $(MAKE) --no-print-directory GRADE=fast signoff-grade > build/signoff-fast.log 2>&1 & \
	{ sleep 5; $(MAKE) --no-print-directory GRADE=compact final eco-layout-cells && \
	  flock $(word 2,$(SIGNOFF_LANES)) $(MAKE) --no-print-directory GRADE=compact signoff-grade; } > build/signoff-compact.log 2>&1 & \
	{ sleep 10; $(MAKE) --no-print-directory GRADE=wide final eco-layout-cells && \
	  flock $(word 1,$(SIGNOFF_LANES)) $(MAKE) --no-print-directory GRADE=wide signoff-grade; } > build/signoff-wide.log 2>&1 & \
	wait
	@failed=0; for grade in $(SIGNOFF_GRADES); do \
	  echo "== $$grade (build/signoff-$$grade.log)"; grep -E '^SIGNOFF |^FAILED:|passed, [0-9]+ failed$$' build/signoff-$$grade.log; \
	  tail -1 build/signoff-$$grade.log | grep -q '^grade passed$$' || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(SIGNOFF_GRADES)) layouts failed"; test $$failed -eq 0

signoff-grade: final $(if $(GRADE),,eco-layout) eco-layout-cells
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && echo "grade passed"

signoff-run: $(if $(filter wide,$(GRADE)),$(RUN_DIR)/dropin/start.def)
	TMPDIR=/tmp signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)

# The start of the wide derivative's frozen check: the 1.0 GHz final DEF without its line buffers, which the
# derivative replaces by design and whose masters its sign-off does not read.
$(RUN_DIR)/dropin/start.def: $(BASE_RESULTS)/6_final.def scripts/dropin_start.py
	mkdir -p $(@D)
	python3 scripts/dropin_start.py $< --masters fakeram_256x128 --out $@

# The supplies of the IR analysis follow the final DEF of the grade.
signoff-sources:
	python3 flow/power_sources.py $(RESULTS)/6_final.def --config $(SIGNOFF_CONFIG) \
	  $(if $(GRADE),,$(ECO_SIGNOFF_CONFIG)) $(ECO_CELLS_SIGNOFF_CONFIG)

# Where sign-off's frozen items leave off: macros, the whole power grid, scan chains and the spare grid.
# The wide derivative replaces the line buffers by design, so its grid is compared on M8 and M9, which hold
# the bumps' straps, and sign-off's frozen table holds those layers and their vias.
signoff-dropin:
	python3 scripts/check_dropin.py --base $(BASE_RESULTS)/6_final.def --grade $(RESULTS)/6_final.def \
	  --base-chains $(BASE_RESULTS)/scan_chains.txt --grade-chains $(RESULTS)/scan_chains.txt \
	  --base-spares $(BASE_RESULTS)/spares.tsv --grade-spares $(RESULTS)/spares.tsv \
	  $(if $(filter wide,$(GRADE)),--other-macros 'fakeram_256x128|fakeram7_256x256' --grid-layers M8 M9)

signoff-scan signoff-reset: signoff-%:
	$(MAKE) --no-print-directory $*-check CHECK_STAGE=6_final CHECK_NETLIST=$(RESULTS)/6_final.v

TARGET_ARGS = --run $(RUN) --limits $(SIGNOFF_LIMITS) --config $(SIGNOFF_CONFIG) \
  $(if $(filter compact wide,$(GRADE)),--outline-utilization $(CHECK_UTILIZATION) $(GRADE)_starting_utilization)
signoff-targets:
	python3 scripts/check_targets.py --def $(RESULTS)/6_final.def $(TARGET_ARGS)

# Each ECO revision's run has a folder of its own, since a run empties its folder.
ECO_SIGNOFF_CONFIG = signoff/igloolik_cmp_eco.toml
ECO_CELLS_SIGNOFF_CONFIG = signoff/igloolik_cmp$(GRADE_SUFFIX)_eco_cells.toml
eco-signoff-run:
	TMPDIR=/tmp signoff run $(ECO_SIGNOFF_CONFIG) --out build/signoff-eco $(filter-out --release,$(SIGNOFF_ARGS))

eco-cells-signoff-run:
	TMPDIR=/tmp signoff run $(ECO_CELLS_SIGNOFF_CONFIG) --out build/signoff$(subst _,-,$(GRADE_SUFFIX))-eco-cells $(SIGNOFF_ARGS)

eco-signoff-checks: eco-checks
eco-cells-signoff-checks: eco-cells-checks

eco-signoff-equivalence: eco-equivalence
eco-cells-signoff-equivalence: eco-cells-equivalence

# $(1) flow variant
eco_targets_command = python3 scripts/check_targets.py --def $(call eco_folder,results,$(1))/6_final.def \
  --clocks $(call eco_folder,reports,$(1))/6_final_clocks.rpt $(TARGET_ARGS)
eco-signoff-targets:
	$(call eco_targets_command,$(ECO_VARIANT))

eco-cells-signoff-targets:
	$(call eco_targets_command,$(ECO_CELLS_VARIANT))

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci

# The unit testbenches (the wide derivative's line buffer, and the staged registers, fetch restart and
# horizontal filter that catch mutants of a review draw) and the display stop at the block's ports, each
# also on its planted fault.
ci-units: linebuf-check linebuf-check-fault registers-check registers-check-fault fetch-check fetch-check-fault \
  display-stop-check display-stop-check-fault \
  hscale-check hscale-check-fault

# The wide derivative has a line buffer of its own, so its bench, coverage and mutants run on its RTL too.
ci-bench-wide:
	signoff run signoff/igloolik_cmp_wide.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-wide

ci-early: place-global
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.def --out build/signoff-early$(subst _,-,$(GRADE_SUFFIX))

# Each layout's flow through global placement and its early sign-off run.
ci-layout-%:
	$(MAKE) --no-print-directory GRADE=$(filter-out std,$*) ci-flow ci-early

# ECO REVISION
# The patched RTL and its bench (eco/eco.mk), and the ECO on the routed base layout (flow/eco.mk).
include eco/eco.mk
include flow/eco.mk
