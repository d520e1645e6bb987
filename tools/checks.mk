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

# UPDATE ACROSS AN APB RESET
# The unit testbench of the register file gives the core an update point around the edge at which an APB
# reset takes the request down, and checks that the core copies the whole staged set or none of it.
REGISTERS_DIR = $(CHECK_DIR)/registers
REGISTERS_RTL = rtl/cmp_pkg.sv rtl/cmp_clock_gate.sv rtl/cmp_sync.sv rtl/cmp_staged_register.sv rtl/cmp_registers.sv
REGISTERS_BENCH = $(abspath tests/registers/registers_update_tb.sv)
REGISTERS_SEEDS ?= 1 2 3 4
REGISTERS_TRIALS ?= 200

.PHONY: registers-check registers-check-fault

# $(1) run folder, $(2) RTL files, $(3) seed
define registers_run
$(call simulate,$(1),$(abspath $(2)) $(REGISTERS_BENCH),registers_update_tb,+seed=$(3) +trials=$(REGISTERS_TRIALS))
sed -n '/^case  /,/^registers_update_tb /p' $(1)/sim.log

endef

# $(1) seed
define registers_judge
@test "$$(cat $(REGISTERS_DIR)/seed$(1)/status)" = 0 && grep -q '^registers_update_tb PASS' $(REGISTERS_DIR)/seed$(1)/sim.log \
  || { grep -m 20 'rror\|FAIL' $(REGISTERS_DIR)/seed$(1)/sim.log; echo "registers-check failed at seed $(1)"; exit 1; }

endef

registers-check: $(CELL_COPIES)
	$(foreach seed,$(REGISTERS_SEEDS),$(call registers_run,$(REGISTERS_DIR)/seed$(seed),$(REGISTERS_RTL),$(seed)))
	$(foreach seed,$(REGISTERS_SEEDS),$(call registers_judge,$(seed)))
	@echo "registers-check: seeds $(REGISTERS_SEEDS) passed"

# Two RTL copies each clear one staged register of one plane in the first reset cycle, as if the request
# were not up (WIN_H of v1, STRIDE of v0). An update sampled by the core just after that edge then copies
# the cleared value beside the new ones, and the check must fail on it.
REGISTERS_FAULT_DIR = $(CHECK_DIR)/registers_fault
REGISTERS_FAULT_RTL = rtl/cmp_registers.sv
REGISTERS_FAULTS = win_h:1 stride:0

# $(1) register, $(2) plane
define registers_fault_run
mkdir -p $(REGISTERS_FAULT_DIR)/$(1)
perl -0777 -pe 's/(u_$(1) \(\n\s*\.clk \(clk_apb\), \.rst \(rst_apb\), \.hold \()update_request\)/$$1update_request & (p != $(2)))/' \
  $(REGISTERS_FAULT_RTL) > $(REGISTERS_FAULT_DIR)/$(1)/$(notdir $(REGISTERS_FAULT_RTL))
! cmp -s $(REGISTERS_FAULT_RTL) $(REGISTERS_FAULT_DIR)/$(1)/$(notdir $(REGISTERS_FAULT_RTL))
$(call registers_run,$(REGISTERS_FAULT_DIR)/$(1),$(patsubst $(REGISTERS_FAULT_RTL),$(REGISTERS_FAULT_DIR)/$(1)/$(notdir $(REGISTERS_FAULT_RTL)),$(REGISTERS_RTL)),1)
grep -m 3 'neither the old nor the new' $(REGISTERS_FAULT_DIR)/$(1)/sim.log || true
@test "$$(cat $(REGISTERS_FAULT_DIR)/$(1)/status)" != 0 && grep -q '^registers_update_tb FAIL' $(REGISTERS_FAULT_DIR)/$(1)/sim.log \
  && grep -q 'neither the old nor the new one, 1 views off the new set: $(shell echo $(1) | tr a-z A-Z) of plane $(2) 0* (wanted' \
  $(REGISTERS_FAULT_DIR)/$(1)/sim.log \
  || { echo "registers-check-fault: the early clear of $(1) of plane $(2) was not found"; exit 1; }

endef

registers-check-fault: $(CELL_COPIES)
	$(foreach fault,$(REGISTERS_FAULTS),$(call registers_fault_run,$(word 1,$(subst :, ,$(fault))),$(word 2,$(subst :, ,$(fault)))))
	@echo "registers-check-fault: both early clears failed, as they must"

# FETCH RESTART
# The unit testbench of the fetch channel starts frames while up to 128 responses of the old frame are owed,
# and checks every request and every beat that the consumer takes.
FETCH_DIR = $(CHECK_DIR)/fetch
FETCH_RTL = rtl/cmp_pkg.sv rtl/cmp_fifo_ram.sv rtl/cmp_fetch.sv
FETCH_BENCH = $(abspath tests/fetch/fetch_restart_tb.sv)
FETCH_SEEDS ?= 1 2 3 4
FETCH_FRAMES ?= 400

.PHONY: fetch-check fetch-check-fault

# $(1) run folder, $(2) RTL files, $(3) seed
define fetch_run
$(call simulate,$(1),$(abspath $(2)) $(FETCH_BENCH),fetch_restart_tb,+seed=$(3) +frames=$(FETCH_FRAMES))
sed -n '/^case  /,/^fetch_restart_tb /p' $(1)/sim.log

endef

# $(1) seed
define fetch_judge
@test "$$(cat $(FETCH_DIR)/seed$(1)/status)" = 0 && grep -q '^fetch_restart_tb PASS' $(FETCH_DIR)/seed$(1)/sim.log \
  || { grep -m 20 'rror\|FAIL' $(FETCH_DIR)/seed$(1)/sim.log; echo "fetch-check failed at seed $(1)"; exit 1; }

endef

fetch-check: $(CELL_COPIES)
	$(foreach seed,$(FETCH_SEEDS),$(call fetch_run,$(FETCH_DIR)/seed$(seed),$(FETCH_RTL),$(seed)))
	$(foreach seed,$(FETCH_SEEDS),$(call fetch_judge,$(seed)))
	@echo "fetch-check: seeds $(FETCH_SEEDS) passed"

# An RTL copy clears bit 4 of the decremented stale count, so a frame start that owes 17 or more responses
# lets the last 16 of them through as beats of the new frame. The check must fail on such a beat.
FETCH_FAULT_DIR = $(CHECK_DIR)/fetch_fault
FETCH_FAULT_RTL = rtl/cmp_fetch.sv
FETCH_FAULT_COPY = $(FETCH_FAULT_DIR)/$(notdir $(FETCH_FAULT_RTL))
fetch-check-fault: $(CELL_COPIES)
	mkdir -p $(FETCH_FAULT_DIR)
	perl -0777 -pe "s/stale <= stale - 8'd1;/stale <= (stale - 8'd1) & 8'hEF;/" $(FETCH_FAULT_RTL) > $(FETCH_FAULT_COPY)
	! cmp -s $(FETCH_FAULT_RTL) $(FETCH_FAULT_COPY)
	$(call fetch_run,$(FETCH_FAULT_DIR),$(patsubst $(FETCH_FAULT_RTL),$(FETCH_FAULT_COPY),$(FETCH_RTL)),1)
	grep -m 3 'popped at cycle' $(FETCH_FAULT_DIR)/sim.log || true
	@test "$$(cat $(FETCH_FAULT_DIR)/status)" != 0 && grep -q '^fetch_restart_tb FAIL' $(FETCH_FAULT_DIR)/sim.log \
	  && grep -q 'beat frame [0-9]* address [0-9a-f]* (last [01]) popped at cycle [0-9]*, line 0 beat 0 of frame' \
	  $(FETCH_FAULT_DIR)/sim.log \
	  || { echo "fetch-check-fault: the stale beat was not found"; exit 1; }
	@echo "fetch-check-fault: a stale beat failed, as it must"

# DISPLAY STOP
# A testbench of the whole block stops a running display while a video plane still owes requests of its
# frame, alone and with a new source and raster staged, and checks at the ports that no request follows the
# frame start that disables the display and that none leaves the configured source image. It runs on the
# RTL of the base, of the ECO revision and of the wide derivative.
STOP_DIR = $(CHECK_DIR)/display_stop
STOP_BENCH = $(abspath tests/display_stop/display_stop_tb.sv)
stop_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

.PHONY: display-stop-check display-stop-check-fault

# $(1) run folder, $(2) RTL files
define stop_run
$(call simulate,$(1),$(abspath $(2)) $(STOP_BENCH),display_stop_tb,)
grep '^case [0-9]:\|^requests after\|^display_stop_tb ' $(1)/sim.log || true

endef

# $(1) run folder
define stop_judge
@test "$$(cat $(1)/status)" = 0 && grep -q '^display_stop_tb PASS' $(1)/sim.log \
  || { grep -m 20 'rror\|FAIL' $(1)/sim.log; echo "display-stop-check failed in $(1)"; exit 1; }

endef

display-stop-check: $(CELL_COPIES) eco-rtl
	$(call stop_run,$(STOP_DIR)/base,$(call stop_files,design.json))
	$(call stop_run,$(STOP_DIR)/eco,$(call stop_files,$(ECO_DESIGN)))
	$(call stop_run,$(STOP_DIR)/wide,$(call stop_files,design_wide.json))
	$(call stop_judge,$(STOP_DIR)/base)
	$(call stop_judge,$(STOP_DIR)/eco)
	$(call stop_judge,$(STOP_DIR)/wide)
	@echo "display-stop-check: the base, the ECO revision and the wide derivative passed"

# An RTL copy of the timing generator raises no frame start when a running display stops, as the RTL did
# before the mend. The check must fail on a request after the stop and on one outside the image.
STOP_FAULT_DIR = $(CHECK_DIR)/display_stop_fault
STOP_FAULT_RTL = rtl/cmp_display_timing.sv
STOP_FAULT_COPY = $(STOP_FAULT_DIR)/$(notdir $(STOP_FAULT_RTL))
display-stop-check-fault: $(CELL_COPIES)
	mkdir -p $(STOP_FAULT_DIR)
	perl -0777 -pe "s/frame_start <= stop_frame & running;/frame_start <= 1'b0;/" $(STOP_FAULT_RTL) > $(STOP_FAULT_COPY)
	! cmp -s $(STOP_FAULT_RTL) $(STOP_FAULT_COPY)
	$(call stop_run,$(STOP_FAULT_DIR),$(patsubst $(STOP_FAULT_RTL),$(STOP_FAULT_COPY),$(call stop_files,design.json)))
	@test "$$(cat $(STOP_FAULT_DIR)/status)" != 0 && grep -q '^display_stop_tb FAIL' $(STOP_FAULT_DIR)/sim.log \
	  && grep -q 'case 1: channel 0 presents a request at [0-9a-f]* in cycle [0-9]*, [0-9]* cycles after the frame start that disabled the display' \
	  $(STOP_FAULT_DIR)/sim.log \
	  && grep -q 'v0 request at [0-9a-f]* lies outside the source image' $(STOP_FAULT_DIR)/sim.log \
	  || { echo "display-stop-check-fault: the requests after the stop were not found"; exit 1; }
	@echo "display-stop-check-fault: requests after the stop and outside the image failed, as they must"

# HORIZONTAL FILTER
# The unit testbench of the horizontal scaler feeds it as the vertical scaler does and compares every pixel
# bundle with the filter of the specification, for steps that leave a phase on both pixels of a pair.
HSCALE_DIR = $(CHECK_DIR)/hscale
HSCALE_RTL = rtl/cmp_horizontal_scaler.sv
HSCALE_BENCH = $(abspath tests/hscale/hscale_filter_tb.sv)
HSCALE_SEEDS ?= 1 2 3 4
HSCALE_FRAMES ?= 300

.PHONY: hscale-check hscale-check-fault

# $(1) run folder, $(2) RTL files, $(3) seed, $(4) taps
define hscale_run
$(call simulate,$(1),$(abspath $(2)) $(HSCALE_BENCH),hscale_filter_tb,-G HTAPS=$(4) +seed=$(3) +frames=$(HSCALE_FRAMES))
sed -n '/^case  /,/^hscale_filter_tb /p' $(1)/sim.log

endef

# $(1) run folder, $(2) seed
define hscale_judge
@test "$$(cat $(1)/status)" = 0 && grep -q '^hscale_filter_tb PASS' $(1)/sim.log \
  || { grep -m 20 'rror\|FAIL' $(1)/sim.log; echo "hscale-check failed in $(1)"; exit 1; }

endef

# Seeds run with two taps, the taps of every layout, and the first seed again with four.
hscale-check: $(CELL_COPIES)
	$(foreach seed,$(HSCALE_SEEDS),$(call hscale_run,$(HSCALE_DIR)/seed$(seed),$(HSCALE_RTL),$(seed),2))
	$(call hscale_run,$(HSCALE_DIR)/taps4,$(HSCALE_RTL),$(firstword $(HSCALE_SEEDS)),4)
	$(foreach seed,$(HSCALE_SEEDS),$(call hscale_judge,$(HSCALE_DIR)/seed$(seed)))
	$(call hscale_judge,$(HSCALE_DIR)/taps4)
	@echo "hscale-check: seeds $(HSCALE_SEEDS) passed, and seed $(firstword $(HSCALE_SEEDS)) with four taps"

# An RTL copy inverts bit 1 of the green difference of the even pixel, which changes the result only where
# that pixel has a phase. The check must fail on the color of such a bundle.
HSCALE_FAULT_DIR = $(CHECK_DIR)/hscale_fault
HSCALE_FAULT_COPY = $(HSCALE_FAULT_DIR)/$(notdir $(HSCALE_RTL))
hscale-check-fault: $(CELL_COPIES)
	mkdir -p $(HSCALE_FAULT_DIR)
	perl -0777 -pe 's/(\n(\s*)assign sum = )/\n$$2logic [12:0] diff;\n$$2assign diff = diff_4[j][c] ^ ((j == 0 \&\& c == 1) ? 13'"'"'d2 : 13'"'"'d0);\n$$1/; \
	  s/\$$signed\(diff_4\[j\]\[c\]\)/\$$signed(diff)/g' $(HSCALE_RTL) > $(HSCALE_FAULT_COPY)
	! cmp -s $(HSCALE_RTL) $(HSCALE_FAULT_COPY)
	$(call hscale_run,$(HSCALE_FAULT_DIR),$(HSCALE_FAULT_COPY),1,2)
	grep -m 3 'bundle at' $(HSCALE_FAULT_DIR)/sim.log || true
	@test "$$(cat $(HSCALE_FAULT_DIR)/status)" != 0 && grep -q '^hscale_filter_tb FAIL' $(HSCALE_FAULT_DIR)/sim.log \
	  && grep -q 'bundle at .* cov 11 ' $(HSCALE_FAULT_DIR)/sim.log \
	  || { echo "hscale-check-fault: the inverted difference bit was not found"; exit 1; }
	@echo "hscale-check-fault: a bundle failed, as it must"
