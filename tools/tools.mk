# TOOLS
PNR_EXE ?= /usr/local/bin/laypnr
SYNTH_EXE ?= gatesyn
EQUIV_EXE ?= eqcheck
PICTURE_EXE ?= openroad

comma := ,
empty :=
space := $(empty) $(empty)

# SYNTHESIS
SYNTH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS = RVT LVT
SYNTH_LIBS = $(foreach vt,$(SYNTH_VTS),\
  $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_MACRO_LIBS = $(SYNTH_LIB_DIR)/$(LINEBUF_MACRO).lib $(SYNTH_LIB_DIR)/fakeregfile_128x64.lib
SYNTH_SCRIPT = tools/synth.tcl
# The constraints source the procedures of the sign-off command for their port references.
SYNTH_SDC_DIR = /opt/signoff
# Fewest register bits behind one inferred clock gate (0: no gates inferred).
SYNTH_CLOCK_GATE_BITS ?= 8

# $(1) output folder
define synth_command
	SYNTH_OUT=$(abspath $(1)) SYNTH_CLOCK_GATE_BITS=$(SYNTH_CLOCK_GATE_BITS) SYNTH_THREADS=$(NUM_CORES) SYNTH_TOP=$(TOP) SYNTH_FILES="$(abspath $(RTL_FILES))" \
	SYNTH_INCLUDES="$(abspath $(RTL_INCLUDES))" \
	SYNTH_SDC=$(abspath $(FLOW_SDC)) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" TMPDIR=/tmp \
	$(SYNTH_EXE) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -E 'FLOW-04[012]|PROOF-001' $(1)/synth.log
	@# A constraint line that synthesis could not run is only a warning there (SDC-002).
	@! grep 'SDC-002.*\.sdc:' $(1)/synth.log || { echo "synthesis could not run every constraint"; exit 1; }
endef

# EQUIVALENCE
# The checker refuses paths through links and inputs in its working folder, so it runs in the real
# folder with its inputs one level down.
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,\
  $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) $(SYNTH_MACRO_LIBS)
EQUIV_WALL_S ?= 1800
EQUIV_CLOCKS = clk_core clk_fabric clk_apb
EQUIV_SCAN_OUT = scan_out
# The netlist copy loses the scan output port: it leaves the header and its declaration becomes a wire.
remove_scan_out = s{(module\s+\w+\s*\()(.*?)(\);)}{my ($$h, $$p, $$t) = ($$1, $$2, $$3); \
  $$p =~ s/\s*\b$(EQUIV_SCAN_OUT)\b\s*,?//; $$p =~ s/,\s*$$//; "$$h$$p$$t"}se; \
  s{^(\s*)output(\s+(\[\d+:\d+\]\s+)?$(EQUIV_SCAN_OUT);)}{$$1wire$$2}m

# $(1) working folder, $(2) netlist from the layout, $(3) stages folder of synthesis
define equiv_command
	rm -rf $(1)/in && mkdir -p $(1)/in
	$(SYNTH_EXE) ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS),--lib $(lib)) \
	  $(foreach dir,$(RTL_INCLUDES),-I $(abspath $(dir))) --remove-port $(EQUIV_SCAN_OUT) --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(abspath $(RTL_FILES)) \
	  > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	perl -0777 -pe '$(remove_scan_out)' $(2) > $(1)/in/netlist.v
	cp -r $(3) $(1)/in/stages
	@# Where the reference holds x (reads past an end, say), the netlist may take any value there.
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.findings; then golden_x=dont_care; \
	  else golden_x=free; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(EQUIV_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $(1)/job.yaml
	cd $(1) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
endef
