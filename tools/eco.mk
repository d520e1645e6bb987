# FUNCTIONAL ECO
# The proofs of the ECO stage (flow/eco.mk) and the command that maps its patch again. The checker
# refuses paths through links and inputs in its working folder, so the folder is a real path and the two
# netlists lie in its in/ folder.

ECO_MAX_DIFFERENCES = 100000

# $(1) working folder with in/golden.v and in/candidate.v, $(2) top module of both, $(3) more job lines
# The exit status goes to $(1)/status, and the caller reads the report.
define eco_compare_command
	{ echo "input_paths: [in/golden.v, in/candidate.v]"; \
	  echo "verilog_design1_top: $(2)"; \
	  echo "verilog_design2_top: $(2)"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
	  echo "registers: paired"; \
	  echo "max_reported_differences: $(ECO_MAX_DIFFERENCES)"; \
	  $(3) \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $(1)/job.yaml
	cd $(1) && status=0 && { $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || status=$$?; } && echo $$status > status
	tail -2 $(1)/run.log
endef

# Registers whose next state differs between the synthesized netlists of the base and of the ECO,
# paired by name. A plain search stops once it has found differences and leaves the other points open,
# in a way that depends on the load of the machine, so the job sweeps every point (search: points) and
# lists each one that it did not prove; it then ends with exit 2. scripts/eco_cones.py reads that list.
# $(1) working folder, $(2) base netlist, $(3) ECO netlist
define eco_points_command
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/golden.v
	cp $(3) $(1)/in/candidate.v
	$(call eco_compare_command,$(1),$(TOP),echo "clock: [$(subst $(space),$(comma) ,$(EQUIV_CLOCKS))]"; echo "control_rule: off"; echo "search: points";)
	@case "$$(cat $(1)/status)" in 0|2) ;; *) echo "comparison of the synthesized netlists: exit $$(cat $(1)/status)"; exit 1;; esac
endef

# The patch against the cones that it replaces; scripts/eco_cones.py writes both netlists into $(1)/in.
# $(1) working folder
define eco_proof_command
	$(call eco_compare_command,$(1),eco_patch,)
	@test "$$(cat $(1)/status)" = 0 || { echo "proof of the patch: exit $$(cat $(1)/status), not proved"; exit 1; }
endef

# The new logic of the patch is mapped again for area; scripts/eco_cones.py fills in the file names.
ECO_RESYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* DFFASRHQN*
ECO_RESYNTH_COMMAND = TMPDIR=/tmp $(SYNTH_EXE) -e $(foreach lib,$(SYNTH_LIBS),'read_liberty $(lib)') \
  'set_dont_use {$(ECO_RESYNTH_DONT_USE)}' 'read_rtl -top eco_cut {input}' 'link_design eco_cut' \
  'synthesize -goal area' 'write_netlist {output}' > {log} 2>&1

# The same map with every cell costing 1 plus its area, since the limit of the ECO counts cells and an area
# goal prices an inverter at a fraction of a gate. scripts/eco_cones.py writes those copies of the libraries
# in place of {cells:FILE}.
ECO_RESYNTH_COUNT_COMMAND = TMPDIR=/tmp $(SYNTH_EXE) -e $(foreach lib,$(SYNTH_LIBS),'read_liberty {cells:$(lib)}') \
  'set_dont_use {$(ECO_RESYNTH_DONT_USE)}' 'read_rtl -top eco_cut {input}' 'link_design eco_cut' \
  'synthesize -goal area -effort max' 'write_netlist {output}' > {log} 2>&1

# For a metal-only ECO the patch is mapped onto the free spare types of the base alone; scripts/eco_cones.py
# puts their names in place of {masters}.
ECO_SPARE_RESYNTH_COMMAND = TMPDIR=/tmp $(SYNTH_EXE) -e $(foreach lib,$(SYNTH_LIBS),'read_liberty $(lib)') \
  'set_dont_use {*}' 'unset_dont_use {{masters}}' 'read_rtl -top eco_cut {input}' 'link_design eco_cut' \
  'synthesize -goal area' 'write_netlist {output}' > {log} 2>&1

# LAYOUT
# The layout tool's own command by which estimates on global routes follow the extraction rules, and
# the moves of its setup repair, in its own words: sizes, threshold voltages and buffers, on the failing
# paths alone.
ECO_PNR_VARS = ECO_RULES_COMMAND=set_extraction_rules_file ECO_REPAIR_ARGS='-sequence {size vt_swap buffer} -few_cells' \
  ECO_PATCH_REPAIR_PASSES='{-sequence {size vt_swap}} {-sequence {size vt_swap buffer}}'
