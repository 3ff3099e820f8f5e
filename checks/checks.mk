# ============================================================================
# checks.mk    Reset, scan and decoder checks of the project's own
# ============================================================================

.PHONY: check-reset-x check-reset-x-selftest check-scan-flush check-scan-flush-selftest
.PHONY: check-shift-bound check-shift-bound-selftest

PYTHON ?= python3

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

RESET_X_RTL    ?= rtl
RESET_X_DESIGN ?= $(DESIGN_JSON)
RESET_X_OUT    ?= build/resetx
RESET_X_BROKEN := $(RESET_X_OUT)/broken
reset_x_check   = checks/reset_x_check.sh --design $(RESET_X_DESIGN) --kit $(KIT_DIR)/lib

check-reset-x: $(KIT_DIR)/kit.stamp
	@$(reset_x_check) --rtl $(RESET_X_RTL) --out $(RESET_X_OUT)/check

# The copy loses the reset of the AXI4-Lite read response flop, and the
# check must name axi_arready as unknown. A failure for any other reason,
# such as RTL that Icarus cannot compile, does not count.
check-reset-x-selftest: $(KIT_DIR)/kit.stamp
	@rm -rf $(RESET_X_BROKEN) && mkdir -p $(RESET_X_BROKEN) && cp -r $(RESET_X_RTL)/. $(RESET_X_BROKEN)/
	@perl -0pi -e "s/if \(!rst_n\) begin\s*read_response <= 1'b0;\s*end else if \(read_take\)/if (read_take)/" \
	  $(RESET_X_BROKEN)/vtex_regfile.sv
	@if cmp -s $(RESET_X_RTL)/vtex_regfile.sv $(RESET_X_BROKEN)/vtex_regfile.sv; then \
	  echo "FAIL reset-x-selftest: the reset of read_response was not found to remove"; exit 1; fi
	@$(reset_x_check) --rtl $(RESET_X_BROKEN) --out $(RESET_X_OUT)/selftest > $(RESET_X_OUT)/selftest.log 2>&1; \
	status=$$?; sed 's/^/  /' $(RESET_X_OUT)/selftest.log; \
	if [ $$status -ne 0 ] && grep -qs "RESET_X axi_arready unknown" $(RESET_X_OUT)/selftest/run.log; then \
	  echo "PASS reset-x-selftest: the copy without the read response reset failed on axi_arready"; \
	else \
	  echo "FAIL reset-x-selftest: the check did not report axi_arready unknown on the broken copy (status $$status)"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# Scan flush
# ----------------------------------------------------------------------------

NETLIST           ?= build/velella_tex/final.v
CHAINS            ?= build/velella_tex/scan_chains.txt
SCAN_FLUSH_SIM    ?= verilator
SCAN_FLUSH_OUT    ?= build/scanflush
SCAN_FLUSH_BROKEN := $(SCAN_FLUSH_OUT)/broken.v
scan_flush         = $(PYTHON) checks/scan_flush.py --liberty $(KIT_DIR)/lib

check-scan-flush: $(KIT_DIR)/kit.stamp
	@$(scan_flush) $(NETLIST) $(CHAINS) --simulator $(SCAN_FLUSH_SIM) --out $(SCAN_FLUSH_OUT)/check

# Flop 100 of chain 2 and flop 100 of chain 5 take each other's scan input,
# which keeps both lengths, so only the chains' own patterns tell them apart
check-scan-flush-selftest: $(KIT_DIR)/kit.stamp
	@mkdir -p $(SCAN_FLUSH_OUT)
	@$(scan_flush) $(NETLIST) $(CHAINS) --swap 2:100 5:100 --copy $(SCAN_FLUSH_BROKEN) \
	  > $(SCAN_FLUSH_OUT)/selftest.log 2>&1 || { cat $(SCAN_FLUSH_OUT)/selftest.log; \
	  echo "FAIL scan-flush-selftest: no broken copy of $(NETLIST)"; exit 1; }
	@$(scan_flush) $(SCAN_FLUSH_BROKEN) $(CHAINS) --simulator $(SCAN_FLUSH_SIM) \
	  --out $(SCAN_FLUSH_OUT)/selftest >> $(SCAN_FLUSH_OUT)/selftest.log 2>&1; \
	status=$$?; sed 's/^/  /' $(SCAN_FLUSH_OUT)/selftest.log; \
	if [ $$status -ne 0 ] && grep -q "^  chain 2 .*returns the pattern of scan_in\[5\]" $(SCAN_FLUSH_OUT)/selftest.log \
	  && grep -q "^  chain 5 .*returns the pattern of scan_in\[2\]" $(SCAN_FLUSH_OUT)/selftest.log; then \
	  echo "PASS scan-flush-selftest: chains 2 and 5 with swapped scan inputs failed, each with the other's pattern"; \
	else \
	  echo "FAIL scan-flush-selftest: the swapped scan inputs of chains 2 and 5 were not reported (status $$status)"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# Decoder eighths bound and shift windows
# ----------------------------------------------------------------------------

SHIFT_BOUND_OUT := build/shiftbound
shift_bound      = $(PYTHON) checks/shift_bound.py --kit $(KIT_DIR)/lib

check-shift-bound: $(KIT_DIR)/kit.stamp
	@$(shift_bound) --out $(SHIFT_BOUND_OUT)/check

# Only header 15 can pass 13 eighths, at 14 with a residual start of 176, and
# a count of 15 with a carry is where the two shifters part.
check-shift-bound-selftest: $(KIT_DIR)/kit.stamp
	@mkdir -p $(SHIFT_BOUND_OUT)
	@$(shift_bound) --count-bound 13 --window-bound 15 --out $(SHIFT_BOUND_OUT)/selftest \
	  > $(SHIFT_BOUND_OUT)/selftest.log 2>&1; \
	status=$$?; sed 's/^/  /' $(SHIFT_BOUND_OUT)/selftest.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL count: " $(SHIFT_BOUND_OUT)/selftest.log \
	  && grep -q "^COUNTEREXAMPLE count header 15 reaches 14 eighths against 13: residual start 176," $(SHIFT_BOUND_OUT)/selftest.log \
	  && grep -q "^FAIL window: " $(SHIFT_BOUND_OUT)/selftest.log \
	  && grep -q "^COUNTEREXAMPLE window .* at count 15 with carry 1: " $(SHIFT_BOUND_OUT)/selftest.log; then \
	  echo "PASS shift-bound-selftest: the count proof failed at 13 on header 15, the window proof at a count of 15"; \
	else \
	  echo "FAIL shift-bound-selftest: the proofs did not fail with the expected counterexamples (status $$status)"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# Scan enable timing
# ----------------------------------------------------------------------------

.PHONY: check-scan-enable check-scan-enable-selftest

SCAN_ENABLE_DB     ?= $(BUILD_DIR)/placed.odb
SCAN_ENABLE_SPEF   ?=
SCAN_ENABLE_TREE   ?=
SCAN_ENABLE_OUT    ?= build/scan_enable
SCAN_ENABLE_HELD   := $(SCAN_ENABLE_OUT)/selftest/held.sdc
scan_enable_timing  = SCAN_ENABLE_DB=$(SCAN_ENABLE_DB) SCAN_ENABLE_SPEF=$(SCAN_ENABLE_SPEF) \
	SCAN_ENABLE_TREE=$(SCAN_ENABLE_TREE) $(OPENROAD) -no_init -no_splash -exit checks/scan_enable_timing.tcl

# A database from the clock tree on needs SCAN_ENABLE_TREE=1, and a routed
# one its SPEF in SCAN_ENABLE_SPEF

check-scan-enable: $(KIT_DIR)/kit.stamp $(KIT_DIR)/kit_fast.stamp
	@mkdir -p $(SCAN_ENABLE_OUT)/check
	@SCAN_ENABLE_SDC=$(SDC_SHIFT) SCAN_ENABLE_OUT=$(SCAN_ENABLE_OUT)/check $(scan_enable_timing) 2>&1 \
	  | tee $(SCAN_ENABLE_OUT)/check.log; exit $${PIPESTATUS[0]}

# The copy holds scan_en at 1 again, as the shift constraints once did, and
# the check must then find no SE pin timed in setup or hold
check-scan-enable-selftest: $(KIT_DIR)/kit.stamp $(KIT_DIR)/kit_fast.stamp
	@mkdir -p $(SCAN_ENABLE_OUT)/selftest
	@{ cat $(SDC_SHIFT); echo; echo "set_case_analysis 1 [get_ports scan_en]"; } > $(SCAN_ENABLE_HELD)
	@SCAN_ENABLE_SDC=$(SCAN_ENABLE_HELD) SCAN_ENABLE_OUT=$(SCAN_ENABLE_OUT)/selftest $(scan_enable_timing) \
	  > $(SCAN_ENABLE_OUT)/selftest.log 2>&1; \
	status=$$?; sed 's/^/  /' $(SCAN_ENABLE_OUT)/selftest.log; \
	if [ $$status -ne 0 ] && grep -Eq "^FAIL untimed setup slow: ([0-9]+) of \1 SE pins" $(SCAN_ENABLE_OUT)/selftest.log \
	  && grep -Eq "^FAIL untimed hold fast: ([0-9]+) of \1 SE pins" $(SCAN_ENABLE_OUT)/selftest.log; then \
	  echo "PASS scan-enable-selftest: with scan_en held at 1 no SE pin was timed from it"; \
	else \
	  echo "FAIL scan-enable-selftest: the check did not find every SE pin untimed (status $$status)"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# Testbench at eight decoder lanes
# ----------------------------------------------------------------------------

.PHONY: bench-lanes8 bench-lanes8-selftest

BENCH8_OUT    ?= build/bench8
BENCH8_DESIGN ?= design_b.json
BENCH8_FIFO   ?= rtl/b/vtex_pending_fifo.sv
BENCH8_BROKEN ?= rtl/vtex_pending_fifo.sv
BENCH8_STALE  := ; stale line: the texel of block \(0, [0-9]+\), not of block \(0, [0-9]+\)$$
bench_lanes8   = checks/bench_lanes.sh --design $(BENCH8_DESIGN) --kit $(KIT_DIR)/lib --lanes 8 --label bench-lanes8

# The design file's RTL with its package copied at DECODE_LANES 8, and every
# run of its bench. All twelve runs pass on B's RTL, so none is left out.
bench-lanes8: $(KIT_DIR)/kit.stamp
	@$(bench_lanes8) --out $(BENCH8_OUT)/check

# The pending FIFO without the repair takes the place of the design file's,
# and the empty-pass run must fail on a stale line. The bench names the
# block of the same column whose texel the result carries in place of the
# one that its request addressed.
bench-lanes8-selftest: $(KIT_DIR)/kit.stamp
	@mkdir -p $(BENCH8_OUT)
	@$(bench_lanes8) --swap $(BENCH8_FIFO)=$(BENCH8_BROKEN) --out $(BENCH8_OUT)/selftest \
	  '+test=misses +stream=empty_pass' > $(BENCH8_OUT)/selftest.log 2>&1; \
	status=$$?; sed 's/^/  /' $(BENCH8_OUT)/selftest.log; \
	if [ $$status -ne 0 ] && grep -E '^FAIL bench-lanes8 test=misses,stream=empty_pass: BENCH FAIL result ' \
	  $(BENCH8_OUT)/selftest.log | grep -Eq '$(BENCH8_STALE)'; then \
	  echo "PASS bench-lanes8-selftest: without the repair the empty-pass run returned a stale line at 8 lanes"; \
	else \
	  echo "FAIL bench-lanes8-selftest: no stale line from the empty-pass run without the repair (status $$status)"; \
	  exit 1; \
	fi
