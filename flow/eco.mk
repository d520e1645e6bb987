include tools/eco.mk

# FUNCTIONAL ECO
# The patched RTL is synthesized as the base is, and only the logic in front of the registers whose next
# state changed is rebuilt in the routed base database. The delivered revision is a metal-only change
# (eco-layout, flow variant ECO_VARIANT): the patch is mapped onto the spare types of the base and takes
# free spares, and only the signal metals change. The change with new cells of release 1.0
# (eco-layout-cells, flow variant ECO_CELLS_VARIANT) stays as the fallback.
ECO_DESIGN_JSON ?= eco/igloolik_cmp$(if $(filter wide,$(GRADE)),_wide)_eco.json
ECO_RTL_TARGET ?= eco-rtl
ECO_RUN ?= build/eco$(if $(GRADE),-$(GRADE))
ECO_VARIANT ?= eco
ECO_CELLS_VARIANT ?= eco_cells
ECO_PREFIX ?= eco
# slack in ps below which the paths of the edit with new cells are repaired. The patch of the 1.2 GHz grade
# kept +9.6 ps at SS with 10 (run f3), under the grade's goal of +15 ps, so it is repaired to the margin of
# the routed base there. The derivative runs at 1.0 GHz and takes 10, as the 1.0 GHz grade does.
ECO_SETUP_MARGIN ?= $(if $(filter fast,$(GRADE)),22,10)
ECO_HOLD_MARGIN ?= 0
ECO_HOLD_CELL ?= HB1xp67_ASAP7_75t_R
# A spare of another drive strength than the mapped gate costs this much more distance, in um.
ECO_SIZE_PENALTY ?= 5
ECO_ASSIGN_ROUNDS ?= 4
# Metal-only repair: nets whose loads see an edge slower than ECO_BUFFER_SLEW ps get a free spare buffer
# within ECO_BUFFER_REACH um of their driver, for up to ECO_REPAIR_ROUNDS rounds while setup at the
# changed registers is under ECO_SPARE_SETUP_MARGIN ps.
ECO_BUFFER_SLEW ?= 60
ECO_BUFFER_REACH ?= 20
ECO_REPAIR_ROUNDS ?= 3
ECO_SPARE_SETUP_MARGIN ?= 5
# Changed registers under this hold slack in ps get a spare delay cell in front of their data pin.
ECO_SPARE_HOLD_MARGIN ?= 8
# A patch gate reads an existing value at the earliest point of its buffer and inverter-pair chain whose
# base paths keep this setup slack (ps) at SS.
ECO_READ_SLACK ?= 40
# ... or its complement through a spare inverter, where that comes this much earlier (ps) at SS.
ECO_INVERT_GAIN ?= 60
# Routing passes that also free the base's signal nets standing in a violation against a routed net, or
# with a wire within ECO_ROUTE_FREE_REACH um of a violation between routed nets.
ECO_ROUTE_RETRIES ?= 3
ECO_ROUTE_FREE_REACH ?= 1

ECO_SYNTH_DIR = $(abspath $(ECO_RUN))/synth
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN_JSON)"))["files"]))')
ECO_RTL_INCLUDES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN_JSON)")).get("inc", [])))')

# Folders of a flow variant: $(call eco_folder,KIND,VARIANT)
eco_folder = $(RUN_DIR)/$(1)/asap7/igloolik_cmp/$(2)
ECO_RESULTS = $(call eco_folder,results,$(ECO_VARIANT))
ECO_REPORTS = $(call eco_folder,reports,$(ECO_VARIANT))
ECO_LOGS = $(call eco_folder,logs,$(ECO_VARIANT))
ECO_OBJECTS = $(call eco_folder,objects,$(ECO_VARIANT))
ECO_STAMPS = $(ECO_OBJECTS)/stamps
# The proofs need the real path.
ECO_WORK = $(realpath $(RUN_DIR))/objects/asap7/igloolik_cmp/$(ECO_VARIANT)
ECO_ORFS = $(ORFS_BACKEND) FLOW_VARIANT=$(ECO_VARIANT)
ECO_CELLS_RESULTS = $(call eco_folder,results,$(ECO_CELLS_VARIANT))
ECO_CELLS_REPORTS = $(call eco_folder,reports,$(ECO_CELLS_VARIANT))
ECO_CELLS_LOGS = $(call eco_folder,logs,$(ECO_CELLS_VARIANT))
ECO_CELLS_STAMPS = $(call eco_folder,objects,$(ECO_CELLS_VARIANT))/stamps
ECO_CELLS_WORK = $(realpath $(RUN_DIR))/objects/asap7/igloolik_cmp/$(ECO_CELLS_VARIANT)
ECO_CELLS_ORFS = $(ORFS_BACKEND) FLOW_VARIANT=$(ECO_CELLS_VARIANT)

# $(1) working folder, $(2) more options of the patch builder, $(3) remap command
define eco_patch_command
	$(call eco_points_command,$(1)/points,$(SYNTH_DIR)/netlist.v,$(ECO_SYNTH_DIR)/netlist.v)
	python3 scripts/eco_cones.py build --base $(SYNTH_DIR)/netlist.v --patched $(ECO_SYNTH_DIR)/netlist.v \
	  --layout $(RESULTS)/6_final.v --points $(1)/points/report.json $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  --prefix $(ECO_PREFIX) $(if $(3),--resynthesize "$(3)") --out $(1)/patch.txt --proof $(1)/proof \
	  --summary $(1)/patch.json $(2)
	$(call eco_proof_command,$(1)/proof)
	python3 scripts/eco_cones.py check --proof $(1)/proof --report $(1)/proof/report.json
endef

.PHONY: eco-synth eco-layout eco-layout-cells eco-checks eco-equivalence

# SYNTHESIS
# The synthesis stage of the top Makefile, on the design file of the ECO, with its own stamps.
eco-synth: $(ECO_RTL_TARGET)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth DESIGN_JSON=$(ECO_DESIGN_JSON) RUN=$(ECO_RUN)

$(ECO_SYNTH_DIR)/netlist.v: eco-synth

# LAYOUT
ECO_COMMON_SCRIPTS = flow/eco.mk tools/eco.mk tools/tools.mk tools/layout.mk scripts/eco_cones.py scripts/eco_report.py \
  flow/backend.mk flow/config.mk flow/final_rc.tcl flow/report_stage.tcl
ECO_INPUTS = $(SYNTH_DIR)/netlist.v $(ECO_SYNTH_DIR)/netlist.v $(RESULTS)/6_final.odb $(RESULTS)/6_final.v \
  $(RESULTS)/6_final.def $(RESULTS)/6_final.sdc $(RESULTS)/6_final.spef $(ECO_COMMON_SCRIPTS)

# Metal-only: the spare types that the base holds free are the only cells of the patch.
ECO_WORDS = $(ECO_VARIANT) $(ECO_PREFIX) $(ECO_SIZE_PENALTY) $(ECO_ASSIGN_ROUNDS) $(ECO_BUFFER_SLEW) $(ECO_BUFFER_REACH) \
  $(ECO_REPAIR_ROUNDS) $(ECO_SPARE_SETUP_MARGIN) $(ECO_SPARE_HOLD_MARGIN) $(ECO_READ_SLACK) $(ECO_INVERT_GAIN) $(ECO_ROUTE_RETRIES) $(ECO_ROUTE_FREE_REACH) \
  $(ROUTE_CORES) $(EQUIV_LIBS) $(SYNTH_LIBS)
$(eval $(subst $(STAMPS),$(ECO_STAMPS),$(call stamp,eco-layout,$(ECO_INPUTS) flow/eco_spares.tcl scripts/spare_report.py,$(ECO_WORDS),eco-synth)))

eco-layout: $(ECO_STAMPS)/eco-layout.done
$(ECO_STAMPS)/eco-layout.done: $(ECO_STAMPS)/eco-layout.sha
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(ECO_WORK)/points $(ECO_WORK)/proof
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	python3 scripts/spare_report.py masters --def $(RESULTS)/6_final.def > $(ECO_WORK)/spare_masters.txt
	$(call eco_patch_command,$(ECO_WORK),--masters "$$(cat $(ECO_WORK)/spare_masters.txt)",$(ECO_SPARE_RESYNTH_COMMAND))
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_spares.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_BASE=$(RESULTS) ECO_PATCH=$(ECO_WORK)/patch.txt ECO_PREFIX=$(ECO_PREFIX) \
	  ECO_SIZE_PENALTY=$(ECO_SIZE_PENALTY) ECO_ASSIGN_ROUNDS=$(ECO_ASSIGN_ROUNDS) ECO_BUFFER_SLEW=$(ECO_BUFFER_SLEW) \
	  ECO_BUFFER_REACH=$(ECO_BUFFER_REACH) ECO_REPAIR_ROUNDS=$(ECO_REPAIR_ROUNDS) ECO_SETUP_MARGIN=$(ECO_SPARE_SETUP_MARGIN) \
	  ECO_SPARE_HOLD_MARGIN=$(ECO_SPARE_HOLD_MARGIN) ECO_READ_SLACK=$(ECO_READ_SLACK) ECO_INVERT_GAIN=$(ECO_INVERT_GAIN) ECO_ROUTE_RETRIES=$(ECO_ROUTE_RETRIES) \
	  ECO_ROUTE_FREE_REACH=$(ECO_ROUTE_FREE_REACH)
	$(ECO_ORFS) do-6_final.sdc do-6_report
	$(ECO_ORFS) do-gds
	$(call report_stage,6_final.odb,6_final.sdc,STAGE_SPEF="$(FINAL_SPEF)" FLOW_VARIANT=$(ECO_VARIANT))
	python3 scripts/eco_report.py --base $(RESULTS)/6_final.def --eco $(ECO_RESULTS)/6_final.def \
	  --patch $(ECO_WORK)/patch.json --drc $(ECO_REPORTS)/eco_route_drc.rpt --figures $(ECO_REPORTS)/eco_figures.txt \
	  --log $(ECO_LOGS)/6_eco.log --prefix $(ECO_PREFIX) --touched $(ECO_REPORTS)/eco_nets_touched.txt \
	  --out $(ECO_REPORTS)/eco_summary.txt
	python3 scripts/spare_report.py eco --base $(RESULTS)/6_final.def --eco $(ECO_RESULTS)/6_final.def \
	  --out $(ECO_REPORTS)/eco_spares.txt
	python3 scripts/spare_report.py list --def $(ECO_RESULTS)/6_final.def --out $(ECO_RESULTS)/spares.tsv
	touch $@

# With new cells, as in release 1.0: the patch is mapped on every cell that synthesis uses, once for area and
# once for the fewest cells, each from the copy of the cones and from the cones cut at their start points.
# Each group of registers that share no cell takes its cones from the patch that has the fewest there.
ECO_CELLS_REMAP_ARGS = --resynthesize "$(ECO_RESYNTH_COUNT_COMMAND)" --remap-from-starts
# In the derivative the patch spans the die from the step accumulators in the north band to the tag registers
# in the south (127 um), and the repair of few cells at a time set its one failing end apart (-118 ps). There
# the repair changes the patch's cells and nets alone, sizing first and buffering where sizing falls short.
ECO_REPAIR_PATCH_ONLY ?= $(if $(filter compact,$(GRADE)),1,0)
ECO_CELLS_WORDS = $(ECO_CELLS_VARIANT) $(ECO_PREFIX) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_HOLD_CELL) \
  $(ROUTE_CORES) $(EQUIV_LIBS) $(SYNTH_LIBS) $(ECO_REPAIR_PATCH_ONLY)
$(eval $(subst $(STAMPS),$(ECO_CELLS_STAMPS),$(call stamp,eco-layout-cells,$(ECO_INPUTS) flow/eco_patch.tcl,$(ECO_CELLS_WORDS),eco-synth)))

eco-layout-cells: $(ECO_CELLS_STAMPS)/eco-layout-cells.done
$(ECO_CELLS_STAMPS)/eco-layout-cells.done: $(ECO_CELLS_STAMPS)/eco-layout-cells.sha
	rm -rf $(ECO_CELLS_RESULTS) $(ECO_CELLS_REPORTS) $(ECO_CELLS_LOGS) $(ECO_CELLS_WORK)/points $(ECO_CELLS_WORK)/proof
	mkdir -p $(ECO_CELLS_RESULTS) $(ECO_CELLS_REPORTS) $(ECO_CELLS_LOGS)
	$(call eco_patch_command,$(ECO_CELLS_WORK),$(ECO_CELLS_REMAP_ARGS),$(ECO_RESYNTH_COMMAND))
	cp $(RESULTS)/6_final.sdc $(ECO_CELLS_RESULTS)/5_route.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_CELLS_RESULTS)/6_1_fill.sdc
	$(ECO_CELLS_ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_BASE=$(RESULTS) ECO_PATCH=$(ECO_CELLS_WORK)/patch.txt ECO_PREFIX=$(ECO_PREFIX) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_CELL=$(ECO_HOLD_CELL) \
	  ECO_REPAIR_PATCH_ONLY=$(ECO_REPAIR_PATCH_ONLY) $(ECO_PNR_VARS)
	$(ECO_CELLS_ORFS) do-6_final.sdc do-6_report
	$(ECO_CELLS_ORFS) do-gds
	$(call report_stage,6_final.odb,6_final.sdc,STAGE_SPEF="$(FINAL_SPEF)" FLOW_VARIANT=$(ECO_CELLS_VARIANT))
	python3 scripts/eco_report.py --base $(RESULTS)/6_final.def --eco $(ECO_CELLS_RESULTS)/6_final.def \
	  --patch $(ECO_CELLS_WORK)/patch.json --drc $(ECO_CELLS_REPORTS)/eco_route_drc.rpt \
	  --figures $(ECO_CELLS_REPORTS)/eco_figures.txt --log $(ECO_CELLS_LOGS)/6_eco.log --prefix $(ECO_PREFIX) \
	  --out $(ECO_CELLS_REPORTS)/eco_summary.txt
	touch $@

# CHECKS
# The scan and reset simulations of tools/checks.mk on the netlist of an ECO revision, the reset one also
# on the patched RTL, and the proof of that netlist against the patched RTL, for each of the two stages.
.PHONY: eco-cells-checks eco-cells-equivalence

# $(1) flow variant
eco_check_args = CHECK_NETLIST=$(call eco_folder,results,$(1))/6_final.v CHECK_STAGE=$(1) \
  CHECK_DIR=$(call eco_folder,objects,$(1))/checks DESIGN_JSON=$(ECO_DESIGN_JSON)

eco-checks: eco-layout
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-check reset-check $(call eco_check_args,$(ECO_VARIANT))

eco-cells-checks: eco-layout-cells
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-check reset-check \
	  $(call eco_check_args,$(ECO_CELLS_VARIANT))

# $(1) flow variant, $(2) its working folder
define eco_equivalence_command
	mkdir -p $(2)/equivalence
	$(ORFS_BACKEND) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl STAGE_DB=6_final.odb \
	  NETLIST_OUT=$(2)/equivalence/layout.v RUN_LOG_NAME_STEM=equivalence_netlist
	$(call equiv_command,$(2)/equivalence,$(2)/equivalence/layout.v,$(ECO_SYNTH_DIR)/stages)
endef

eco-equivalence eco-cells-equivalence: RTL_FILES = $(ECO_RTL_FILES)
eco-equivalence eco-cells-equivalence: RTL_INCLUDES = $(ECO_RTL_INCLUDES)
eco-equivalence: eco-layout
	$(call eco_equivalence_command,$(ECO_VARIANT),$(ECO_WORK))

eco-cells-equivalence: eco-layout-cells
	$(call eco_equivalence_command,$(ECO_CELLS_VARIANT),$(ECO_CELLS_WORK))
