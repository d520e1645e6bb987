include tools/eco.mk

# FUNCTIONAL ECO
# The patched RTL is synthesized as the base is, and only the logic in front of the registers whose next
# state changed is rebuilt in the routed base database. The result is the flow variant ECO_VARIANT.
ECO_DESIGN_JSON ?= eco/igloolik_cmp_eco.json
ECO_RTL_TARGET ?= eco-rtl
ECO_RUN ?= build/eco
ECO_VARIANT ?= eco
ECO_PREFIX ?= eco
# slack in ps below which the paths of the edit are repaired
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 0
ECO_HOLD_CELL ?= HB1xp67_ASAP7_75t_R

ECO_SYNTH_DIR = $(abspath $(ECO_RUN))/synth
ECO_RESULTS = $(RUN_DIR)/results/asap7/igloolik_cmp/$(ECO_VARIANT)
ECO_REPORTS = $(RUN_DIR)/reports/asap7/igloolik_cmp/$(ECO_VARIANT)
ECO_LOGS = $(RUN_DIR)/logs/asap7/igloolik_cmp/$(ECO_VARIANT)
ECO_OBJECTS = $(RUN_DIR)/objects/asap7/igloolik_cmp/$(ECO_VARIANT)
ECO_STAMPS = $(ECO_OBJECTS)/stamps
# The proofs need the real path.
ECO_WORK = $(realpath $(RUN_DIR))/objects/asap7/igloolik_cmp/$(ECO_VARIANT)
ECO_ORFS = $(ORFS_BACKEND) FLOW_VARIANT=$(ECO_VARIANT)

ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN_JSON)"))["files"]))')
ECO_RTL_INCLUDES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN_JSON)")).get("inc", [])))')

.PHONY: eco-synth eco-layout eco-checks eco-equivalence

# SYNTHESIS
# The synthesis stage of the top Makefile, on the design file of the ECO, with its own stamps.
eco-synth: $(ECO_RTL_TARGET)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth DESIGN_JSON=$(ECO_DESIGN_JSON) RUN=$(ECO_RUN)

$(ECO_SYNTH_DIR)/netlist.v: eco-synth

# LAYOUT
ECO_SCRIPTS = flow/eco.mk tools/eco.mk tools/tools.mk tools/layout.mk scripts/eco_cones.py scripts/eco_report.py flow/eco_patch.tcl \
  flow/backend.mk flow/config.mk flow/final_rc.tcl flow/report_stage.tcl
ECO_INPUTS = $(SYNTH_DIR)/netlist.v $(ECO_SYNTH_DIR)/netlist.v $(RESULTS)/6_final.odb $(RESULTS)/6_final.v \
  $(RESULTS)/6_final.def $(RESULTS)/6_final.sdc $(RESULTS)/6_final.spef $(ECO_SCRIPTS)
ECO_WORDS = $(ECO_VARIANT) $(ECO_PREFIX) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_HOLD_CELL) $(ROUTE_CORES) \
  $(EQUIV_LIBS) $(SYNTH_LIBS)
# The stamp of the Makefile, kept with the variant's objects
$(eval $(subst $(STAMPS),$(ECO_STAMPS),$(call stamp,eco-layout,$(ECO_INPUTS),$(ECO_WORDS),eco-synth)))

eco-layout: $(ECO_STAMPS)/eco-layout.done
$(ECO_STAMPS)/eco-layout.done: $(ECO_STAMPS)/eco-layout.sha
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(ECO_WORK)/points $(ECO_WORK)/proof
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	$(call eco_points_command,$(ECO_WORK)/points,$(SYNTH_DIR)/netlist.v,$(ECO_SYNTH_DIR)/netlist.v)
	python3 scripts/eco_cones.py build --base $(SYNTH_DIR)/netlist.v --patched $(ECO_SYNTH_DIR)/netlist.v \
	  --layout $(RESULTS)/6_final.v --points $(ECO_WORK)/points/report.json $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  --prefix $(ECO_PREFIX) --resynthesize "$(ECO_RESYNTH_COMMAND)" --out $(ECO_WORK)/patch.txt --proof $(ECO_WORK)/proof \
	  --summary $(ECO_WORK)/patch.json
	$(call eco_proof_command,$(ECO_WORK)/proof)
	python3 scripts/eco_cones.py check --proof $(ECO_WORK)/proof --report $(ECO_WORK)/proof/report.json
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_BASE=$(RESULTS) ECO_PATCH=$(ECO_WORK)/patch.txt ECO_PREFIX=$(ECO_PREFIX) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_CELL=$(ECO_HOLD_CELL) \
	  $(ECO_PNR_VARS)
	$(ECO_ORFS) do-6_final.sdc do-6_report
	$(ECO_ORFS) do-gds
	$(call report_stage,6_final.odb,6_final.sdc,STAGE_SPEF="$(FINAL_SPEF)" FLOW_VARIANT=$(ECO_VARIANT))
	python3 scripts/eco_report.py --base $(RESULTS)/6_final.def --eco $(ECO_RESULTS)/6_final.def \
	  --patch $(ECO_WORK)/patch.json --drc $(ECO_REPORTS)/eco_route_drc.rpt --figures $(ECO_REPORTS)/eco_figures.txt \
	  --log $(ECO_LOGS)/6_eco.log --prefix $(ECO_PREFIX) --out $(ECO_REPORTS)/eco_summary.txt
	touch $@

# CHECKS
# The scan and reset simulations of tools/checks.mk on the netlist of the ECO, the reset one also on the
# patched RTL, and the proof of that netlist against the patched RTL.
ECO_CHECK_ARGS = CHECK_NETLIST=$(ECO_RESULTS)/6_final.v CHECK_STAGE=$(ECO_VARIANT) CHECK_DIR=$(ECO_OBJECTS)/checks \
  DESIGN_JSON=$(ECO_DESIGN_JSON)
eco-checks: eco-layout
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-check reset-check $(ECO_CHECK_ARGS)

ECO_EQUIV_DIR = $(ECO_WORK)/equivalence
eco-equivalence: RTL_FILES = $(ECO_RTL_FILES)
eco-equivalence: RTL_INCLUDES = $(ECO_RTL_INCLUDES)
eco-equivalence: eco-layout
	mkdir -p $(ECO_EQUIV_DIR)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl STAGE_DB=6_final.odb NETLIST_OUT=$(ECO_EQUIV_DIR)/layout.v \
	  RUN_LOG_NAME_STEM=equivalence_netlist
	$(call equiv_command,$(ECO_EQUIV_DIR),$(ECO_EQUIV_DIR)/layout.v,$(ECO_SYNTH_DIR)/stages)
