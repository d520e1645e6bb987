# ECO REVISION
# The RTL of the ECO revision is the base RTL with eco/rtl.patch applied, in build/eco/rtl. The base RTL,
# testbench and scripts stay as they are. eco/igloolik_cmp_eco.json is the ECO's design file.
#
#   eco-rtl     build/eco/rtl: a copy of rtl/ with the patch applied; fails unless every hunk applies
#               exactly (no fuzz, no offset). Redone when the content of rtl/ or of the patch changes.
#   eco-bench   the bench runs of the ECO design file on the patched RTL, built and run with Verilator
#               as the sign-off command's bench check does; fails on any failing run.

FLOW_HOME ?= /opt/orfs/flow

ECO_DESIGN := eco/igloolik_cmp_eco.json
ECO_PATCH := eco/rtl.patch
ECO_OUT := build/eco
ECO_RTL := $(ECO_OUT)/rtl
ECO_BENCH_DIR := $(ECO_OUT)/bench
ECO_BENCH_THREADS ?= 4
ECO_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# from the design file: RTL, bench files, macro models, bench top, runs and the first clock's period
eco_json = $(shell python3 -c 'import json; d = json.load(open("$(ECO_DESIGN)")); print($(1))' 2>/dev/null)
ECO_RTL_FILES = $(call eco_json," ".join(d["files"]))
ECO_TB_FILES = $(call eco_json," ".join(d["bench"]["files"]))
ECO_TB_TOP = $(call eco_json,d["bench"]["top"])
ECO_PERIOD = $(call eco_json,d["clocks"][0]["period_ns"])
ECO_MACRO_MODELS = $(wildcard tb/models/*.v)

.PHONY: eco-rtl eco-bench eco-clean FORCE_ECO
FORCE_ECO:

# CONTENT STAMP
# The hash of every file in rtl/ and of the patch; the stamp is rewritten only when it changes, so that
# added, removed or edited files count and dates do not.
$(ECO_OUT)/rtl.sha: FORCE_ECO
	@mkdir -p $(ECO_OUT)
	@test -f $(ECO_PATCH) || { echo "missing $(ECO_PATCH)"; exit 1; }
	@{ find rtl -type f | LC_ALL=C sort | xargs sha256sum; sha256sum $(ECO_PATCH) eco/eco.mk; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# PATCHED RTL
# The patch is a unified diff with paths a/rtl/FILE and b/rtl/FILE, applied with patch -p1 in a staging
# folder that holds a copy of rtl/. Nothing is left in build/eco/rtl unless the whole patch applies.
eco-rtl: $(ECO_OUT)/rtl.done

$(ECO_OUT)/rtl.done: $(ECO_OUT)/rtl.sha
	rm -rf $(ECO_RTL) $(ECO_OUT)/stage $@
	@! grep -E '^(\+\+\+|---) ' $(ECO_PATCH) | grep -vE '^(\+\+\+ b|--- a)/rtl/[^/ ]+$$' \
	  || { echo "$(ECO_PATCH): every file must be a/rtl/FILE and b/rtl/FILE"; exit 1; }
	mkdir -p $(ECO_OUT)/stage
	cp -r rtl $(ECO_OUT)/stage/rtl
	patch -d $(ECO_OUT)/stage -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -r - \
	  < $(ECO_PATCH) > $(ECO_OUT)/patch.log 2>&1 || { cat $(ECO_OUT)/patch.log; echo "$(ECO_PATCH) does not apply"; exit 1; }
	@cat $(ECO_OUT)/patch.log
	@! grep -iE 'offset|fuzz|reversed|fail|ignor' $(ECO_OUT)/patch.log \
	  || { echo "$(ECO_PATCH) does not apply cleanly"; exit 1; }
	mv $(ECO_OUT)/stage/rtl $(ECO_RTL)
	rmdir $(ECO_OUT)/stage
	touch $@

# BENCH
# One Verilator build of the bench, then each entry of bench.plusargs from the project's root with
# +period_ns of the first clock added last. A run passes when its last line (before Verilator's own
# report) is BENCH PASS, with no BENCH FAIL or %Error and exit status 0. Logs: build/eco/bench/NAME.log.
ECO_BENCH_INPUTS = $(ECO_DESIGN) $(ECO_TB_FILES) $(ECO_MACRO_MODELS) eco/eco.mk

$(ECO_BENCH_DIR)/sim.done: $(ECO_OUT)/rtl.done $(ECO_BENCH_INPUTS)
	@test -n "$(ECO_RTL_FILES)" || { echo "no RTL files in $(ECO_DESIGN)"; exit 1; }
	@for file in $(ECO_RTL_FILES); do case $$file in $(ECO_RTL)/*) ;; *) echo "$(ECO_DESIGN): $$file is not under $(ECO_RTL)"; exit 1;; esac; done
	rm -rf $(ECO_BENCH_DIR) && mkdir -p $(ECO_BENCH_DIR)
	TMPDIR=/tmp verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module $(ECO_TB_TOP) \
	  $(ECO_RTL_FILES) $(ECO_MACRO_MODELS) -v $(ECO_CELL_MODELS) $(ECO_TB_FILES) \
	  --Mdir $(ECO_BENCH_DIR)/obj -o sim -j $(ECO_BENCH_THREADS) > $(ECO_BENCH_DIR)/build.log 2>&1 \
	  || { grep -A4 '%Error' $(ECO_BENCH_DIR)/build.log | head -40; echo "bench build failed"; exit 1; }
	touch $@

eco-bench: $(ECO_BENCH_DIR)/sim.done
	@python3 -c 'import json; print("\n".join(json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))' \
	  > $(ECO_BENCH_DIR)/runs.txt
	@rm -f $(ECO_BENCH_DIR)/*.log.status
	@while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  echo "$$args +period_ns=$(ECO_PERIOD)" > "$(ECO_BENCH_DIR)/$$name.cmd"; \
	  echo "$$args"; \
	done < $(ECO_BENCH_DIR)/runs.txt
	@ls $(ECO_BENCH_DIR)/*.cmd | xargs -P $(ECO_BENCH_THREADS) -I{} sh -c \
	  'log=$${1%.cmd}.log; $(ECO_BENCH_DIR)/obj/sim +verilator+seed+1 $$(cat "$$1") > "$$log" 2>&1; echo $$? > "$$log.status"' _ {}
	@passed=0; failed=0; while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); log="$(ECO_BENCH_DIR)/$$name.log"; \
	  last=$$(grep -v '^- \|^\s*$$' "$$log" | tail -1); \
	  if [ "$$(cat $$log.status)" = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$$log"; then \
	    passed=$$((passed + 1)); echo "PASS $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name ($$log)"; grep -m 5 'BENCH FAIL\|%Error\|FAIL' "$$log" | sed 's/^/    /'; \
	  fi; \
	done < $(ECO_BENCH_DIR)/runs.txt; \
	echo "eco-bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

# Only what these targets write; other stages keep their outputs in build/eco too.
eco-clean:
	rm -rf $(ECO_RTL) $(ECO_OUT)/stage $(ECO_BENCH_DIR) $(ECO_OUT)/rtl.sha $(ECO_OUT)/rtl.done $(ECO_OUT)/patch.log
