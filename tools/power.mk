# POWER BY UNIT
# The bench workload is simulated on the routed netlist (POWER_ACTIVITY = nets) or on the RTL with only the
# ports dumped (ports), and tools/power.tcl takes the power of each instance at TT from that activity.
POWER_THREADS ?= 4
POWER_ACTIVITY ?= nets
POWER_TEST ?= $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"][0])' 2>/dev/null)
POWER_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' 2>/dev/null)
POWER_BENCH = tests/power/power_dump_tb.sv
POWER_SCOPE = power_dump_tb/bench/dut

POWER_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_LIBS = $(foreach vt,RVT LVT SLVT,\
  $(POWER_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(POWER_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(POWER_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(POWER_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(POWER_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz) \
  $(POWER_LIB_DIR)/$(LINEBUF_MACRO).lib $(POWER_LIB_DIR)/fakeregfile_128x64.lib
POWER_RC_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# The SRAM models give x on read data while not enabled. Sign-off's simulator runs two-state, where that x
# reads as 0. In four states the x hid toggles of the read datapath, 0.61 mW or 2.4% of the power outside
# the macros on release 1.1, so the block runs in two states here too.
POWER_SIM_ARGS = --two-state=0 --two-state-module $(TOP)

# $(1) work folder, $(2) results folder of the layout
define power_simulate
	rm -rf $(1)/sim && mkdir -p $(1)/sim
	$(if $(filter nets,$(POWER_ACTIVITY)),\
	  printf '%s\n' -nospecify $(CELL_MODELS) $(abspath $(CELL_COPIES)) $(MEMORY_MODELS) $(2)/6_final.v,\
	  printf '%s\n' $(abspath $(RTL_FILES)) $(MEMORY_MODELS) -v $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v) \
	  $(abspath $(POWER_BENCH_FILES) $(POWER_BENCH)) > $(1)/sim/files.f
	TMPDIR=/tmp $(SIM_EXE) sim --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) $(POWER_SIM_ARGS) \
	  -f $(1)/sim/files.f --top power_dump_tb $(POWER_TEST) $(if $(POWER_PERIOD),+period_ns=$(POWER_PERIOD)) \
	  +vcd=$(1)/sim/$(POWER_ACTIVITY).vcd \
	  $(if $(filter nets,$(POWER_ACTIVITY)),+dump_nets) > $(1)/sim/sim.log 2>&1 || { tail -20 $(1)/sim/sim.log; exit 1; }
	grep -q '^BENCH PASS' $(1)/sim/sim.log || { tail -20 $(1)/sim/sim.log; echo "power: the workload did not pass"; exit 1; }
endef

# $(1) work folder, $(2) results folder of the layout, $(3) SPEF, or empty to extract
define power_analyze
	POWER_OUT=$(1) POWER_THREADS=$(POWER_THREADS) POWER_LIBS="$(POWER_LIBS)" POWER_DB=$(2)/6_final.odb \
	  POWER_SDC=$(2)/6_final.sdc POWER_SPEF=$(3) POWER_RC_RULES=$(POWER_RC_RULES) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	  POWER_VCD=$(1)/sim/$(POWER_ACTIVITY).vcd POWER_SCOPE=$(POWER_SCOPE) \
	  $(PNR_EXE) -no_init -no_splash -exit -threads $(POWER_THREADS) $(CURDIR)/tools/power.tcl \
	  > $(1)/power.log 2>&1 || { tail -20 $(1)/power.log; exit 1; }
endef
