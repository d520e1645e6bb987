# SIMULATION CHECKS
# The netlist is written from the database of CHECK_STAGE, or given whole as CHECK_NETLIST.
CHECK_DIR ?= build/checks
CHECK_STAGE ?= 3_place
CHECK_RESULTS ?= $(abspath $(RUN))/results/asap7/igloolik_cmp/base
CHECK_NETLIST ?= $(CHECK_DIR)/$(CHECK_STAGE).v
CHECK_CHAINS ?= $(CHECK_RESULTS)/scan_chains.txt
CHECK_THREADS ?= 4
CHECK_PNR = $(or $(PNR_EXE),laypnr)
SIM_EXE ?= poppy
SIM = TMPDIR=/tmp $(SIM_EXE) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# The kit's behavioural models cover the RVT cells only. LVT and SLVT cells have the same functions,
# so run-time copies under their names serve for them.
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(filter-out %/dff.v,$(wildcard $(CELL_MODEL_DIR)/*.v))
CELL_RVT = $(notdir $(filter %_RVT_TT_201020.v %_RVT_TT_220101.v,$(CELL_MODELS)))
CELL_COPIES = $(foreach vt,L SL,$(patsubst %.v,$(CHECK_DIR)/cells/%_$(vt).v,$(CELL_RVT)))
MEMORY_MODELS = $(abspath $(wildcard tb/models/*.v))

.PHONY: sim-checks scan-check reset-check scan-check-fault reset-check-fault

sim-checks: scan-check reset-check scan-check-fault reset-check-fault

# NETLIST AND MODELS
# Tap cells stay in the netlist; the kit's empty models cover them.
$(CHECK_DIR)/%.v: $(CHECK_RESULTS)/%.odb
	mkdir -p $(@D)
	{ echo 'read_db $<'; echo 'write_verilog $@.new'; } > $(CHECK_DIR)/write_$*.tcl
	$(CHECK_PNR) -no_init -no_splash -exit -threads $(CHECK_THREADS) $(CHECK_DIR)/write_$*.tcl \
	  > $(CHECK_DIR)/write_$*.log 2>&1 || { tail -20 $(CHECK_DIR)/write_$*.log; exit 1; }
	mv $@.new $@

$(CHECK_DIR)/cells/%_L.v: $(CELL_MODEL_DIR)/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECK_DIR)/cells/%_SL.v: $(CELL_MODEL_DIR)/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# $(1) run folder, $(2) design and testbench files, $(3) testbench top, $(4) more options
# The exit status goes to $(1)/status, and the caller judges it.
define simulate
	mkdir -p $(1)
	printf '%s\n' -nospecify $(CELL_MODELS) $(abspath $(CELL_COPIES)) $(MEMORY_MODELS) $(2) > $(1)/files.f
	status=0; $(SIM) -f $(1)/files.f --top $(3) $(4) > $(1)/sim.log 2>&1 || status=$$?; \
	  echo $$status > $(1)/status; echo "simulation exit $$status, log $(1)/sim.log"
endef

# SCAN SHIFT
# The chain table is made from the chain order file and the netlist; the testbench does the rest.
SCAN_DIR = $(CHECK_DIR)/scan_$(CHECK_STAGE)
SCAN_BENCH = $(abspath tests/scan/scan_shift_tb.sv)

# $(1) run folder, $(2) netlist
define scan_run
	mkdir -p $(1)
	python3 scripts/scan_chains.py --chains $(CHECK_CHAINS) --netlist $(2) --out $(1)/scan_chains.svh
	$(call simulate,$(1),$(abspath $(2)) $(SCAN_BENCH),scan_shift_tb,+incdir+$(abspath $(1)))
	sed -n '/^chain  length/,/^scan shift/p' $(1)/sim.log
endef

scan-check: $(CHECK_NETLIST) $(CELL_COPIES)
	$(call scan_run,$(SCAN_DIR),$(CHECK_NETLIST))
	@test "$$(cat $(SCAN_DIR)/status)" = 0 && grep -q '^scan shift passed on all 10 chains' $(SCAN_DIR)/sim.log \
	  || { grep -m 20 '^chain [0-9]*:\|rror' $(SCAN_DIR)/sim.log; echo "scan-check failed"; exit 1; }

# The scan input of chain 3, position 700, is moved onto the net that feeds position 699, so that the
# chain loses a cell and its polarity. The check must fail on chain 3 alone.
SCAN_FAULT_DIR = $(CHECK_DIR)/scan_fault
scan-check-fault: $(CHECK_NETLIST) $(CELL_COPIES)
	mkdir -p $(SCAN_FAULT_DIR)
	python3 scripts/scan_break.py --chains $(CHECK_CHAINS) --netlist $(CHECK_NETLIST) --chain 3 --position 700 \
	  --out $(SCAN_FAULT_DIR)/netlist.v
	$(call scan_run,$(SCAN_FAULT_DIR),$(SCAN_FAULT_DIR)/netlist.v)
	@test "$$(cat $(SCAN_FAULT_DIR)/status)" != 0 && grep -q '^    3 .* FAIL$$' $(SCAN_FAULT_DIR)/sim.log \
	  && test "$$(grep -c ' FAIL$$' $(SCAN_FAULT_DIR)/sim.log)" = 1 \
	  || { echo "scan-check-fault: the broken chain was not found"; exit 1; }
	@echo "scan-check-fault: chain 3 failed, as it must"

# RESET
RESET_DIR = $(CHECK_DIR)/reset
RESET_BENCH = $(abspath tests/reset/reset_idle_tb.sv)

# $(1) run folder
define reset_judge
	@test "$$(cat $(1)/status)" = 0 && grep -q '^every control output was known' $(1)/sim.log \
	  || { grep -m 20 ' is [xzXZ] in cycle\|rror' $(1)/sim.log; echo "reset-check failed in $(1)"; exit 1; }
endef

reset-check: $(CHECK_NETLIST) $(CELL_COPIES)
	$(call simulate,$(RESET_DIR)/rtl,$(abspath $(RTL_FILES)) $(RESET_BENCH),reset_idle_tb)
	sed -n '/^output  /,/control output/p' $(RESET_DIR)/rtl/sim.log
	$(call simulate,$(RESET_DIR)/$(CHECK_STAGE),$(abspath $(CHECK_NETLIST)) $(RESET_BENCH),reset_idle_tb)
	sed -n '/^output  /,/control output/p' $(RESET_DIR)/$(CHECK_STAGE)/sim.log
	$(call reset_judge,$(RESET_DIR)/rtl)
	$(call reset_judge,$(RESET_DIR)/$(CHECK_STAGE))

# An RTL copy loses the reset of the second pass-through valid register, so that pt_out_valid is
# unknown for the first cycle after rst_fabric_n. The check must fail on that output.
RESET_FAULT_DIR = $(CHECK_DIR)/reset_fault
RESET_FAULT_RTL = rtl/cmp_pass_through.sv
RESET_FAULT_COPY = $(RESET_FAULT_DIR)/$(notdir $(RESET_FAULT_RTL))
reset-check-fault: $(CELL_COPIES)
	mkdir -p $(RESET_FAULT_DIR)
	perl -0777 -pe "s/^\s*stage2_valid <= 1'b0;\n//m" $(RESET_FAULT_RTL) > $(RESET_FAULT_COPY)
	! cmp -s $(RESET_FAULT_RTL) $(RESET_FAULT_COPY)
	$(call simulate,$(RESET_FAULT_DIR),$(abspath $(patsubst $(RESET_FAULT_RTL),$(RESET_FAULT_COPY),$(RTL_FILES))) $(RESET_BENCH),reset_idle_tb)
	sed -n '/^output  /,/control output/p' $(RESET_FAULT_DIR)/sim.log
	@test "$$(cat $(RESET_FAULT_DIR)/status)" != 0 && grep -q '^pt_out_valid .* FAIL$$' $(RESET_FAULT_DIR)/sim.log \
	  || { echo "reset-check-fault: the missing reset was not found"; exit 1; }
	@echo "reset-check-fault: pt_out_valid failed, as it must"

# WIDE LINE BUFFER
# The unit testbench of the wide derivative's line buffer runs on the RTL and the macro model alone.
LINEBUF_DIR = $(CHECK_DIR)/linebuf
LINEBUF_RTL = rtl/wide/cmp_linebuf_ram.sv rtl/wide/cmp_linebuf.sv
LINEBUF_BENCH = $(abspath tests/linebuf/linebuf_wide_tb.sv)
LINEBUF_SEEDS ?= 1 2 3 4
LINEBUF_FRAMES ?= 500

.PHONY: linebuf-check linebuf-check-fault

# $(1) seed
define linebuf_run
$(call simulate,$(LINEBUF_DIR)/seed$(1),$(abspath $(LINEBUF_RTL)) $(LINEBUF_BENCH),linebuf_wide_tb,+seed=$(1) +frames=$(LINEBUF_FRAMES))
sed -n '/^case  /,/^linebuf_wide_tb /p' $(LINEBUF_DIR)/seed$(1)/sim.log

endef

# $(1) seed
define linebuf_judge
@test "$$(cat $(LINEBUF_DIR)/seed$(1)/status)" = 0 && grep -q '^linebuf_wide_tb PASS' $(LINEBUF_DIR)/seed$(1)/sim.log \
  || { grep -m 20 'rror\|FAIL' $(LINEBUF_DIR)/seed$(1)/sim.log; echo "linebuf-check failed at seed $(1)"; exit 1; }

endef

linebuf-check: $(CELL_COPIES)
	$(foreach seed,$(LINEBUF_SEEDS),$(call linebuf_run,$(seed)))
	$(foreach seed,$(LINEBUF_SEEDS),$(call linebuf_judge,$(seed)))
	@echo "linebuf-check: seeds $(LINEBUF_SEEDS) passed"

# An RTL copy loads the odd words one cycle late, so an odd read right after its even read returns the
# old contents of odd_word. The check must fail on a read of an odd word.
LINEBUF_FAULT_DIR = $(CHECK_DIR)/linebuf_fault
LINEBUF_FAULT_RTL = rtl/wide/cmp_linebuf.sv
LINEBUF_FAULT_COPY = $(LINEBUF_FAULT_DIR)/$(notdir $(LINEBUF_FAULT_RTL))
linebuf-check-fault: $(CELL_COPIES)
	mkdir -p $(LINEBUF_FAULT_DIR)
	perl -0777 -pe 's/(\n\s*)if \(access_done\) begin/$$1if (access_late) begin/; \
	  s/(\n\s*)logic(\s+)access_done;/$$1logic$$2access_done;$$1logic$$2access_late;$$1always_ff \@(posedge clk) access_late <= access_done;/' \
	  $(LINEBUF_FAULT_RTL) > $(LINEBUF_FAULT_COPY)
	! cmp -s $(LINEBUF_FAULT_RTL) $(LINEBUF_FAULT_COPY)
	$(call simulate,$(LINEBUF_FAULT_DIR),$(abspath $(patsubst $(LINEBUF_FAULT_RTL),$(LINEBUF_FAULT_COPY),$(LINEBUF_RTL))) $(LINEBUF_BENCH),linebuf_wide_tb,+seed=1 +frames=$(LINEBUF_FRAMES))
	grep -m 3 'read mismatch' $(LINEBUF_FAULT_DIR)/sim.log || true
	@test "$$(cat $(LINEBUF_FAULT_DIR)/status)" != 0 && grep -q '^linebuf_wide_tb FAIL' $(LINEBUF_FAULT_DIR)/sim.log \
	  && grep -q 'read mismatch, .* (parity 1, ' $(LINEBUF_FAULT_DIR)/sim.log \
	  || { echo "linebuf-check-fault: the late odd word was not found"; exit 1; }
	@echo "linebuf-check-fault: an odd word failed, as it must"
