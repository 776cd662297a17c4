# ============================================================================
# units_back.mk  Unit testbench targets for the back-end units
# ============================================================================

BUILD          ?= build
BACK_ROOT      := $(CURDIR)
BACK_BUILD      = $(abspath $(BUILD))/units
BACK_TIMEOUT   ?= 600
VERILATOR      ?= verilator
IVERILOG       ?= iverilog
VVP            ?= vvp

UNITS_BACK     := pool seq link regs

# Testbench and sources of each group
BACK_COMMON         := $(BACK_ROOT)/rtl/common/async_fifo.v \
                       $(BACK_ROOT)/rtl/common/sync_bits.v \
                       $(BACK_ROOT)/rtl/common/cdc_handshake.v
BACK_TB_pool        := $(BACK_ROOT)/tb/units/pool/tb_pool.sv
BACK_RTL_pool       := $(BACK_ROOT)/rtl/pool/envelope_buffer.v \
                       $(BACK_ROOT)/rtl/pool/ring_manager.v \
                       $(BACK_ROOT)/rtl/pool/pool_free_list.v \
                       $(BACK_ROOT)/rtl/common/ebr_outreg.v \
                       $(BACK_ROOT)/tb/prims/DP16KD.v $(BACK_COMMON)
BACK_TB_seq         := $(BACK_ROOT)/tb/units/seq/tb_seq.sv
BACK_RTL_seq        := $(BACK_ROOT)/rtl/seq/seq_check.v \
                       $(BACK_ROOT)/rtl/seq/sram_ctrl.v $(BACK_COMMON)
BACK_TB_link        := $(BACK_ROOT)/tb/units/link/tb_link.sv
BACK_RTL_link       := $(BACK_ROOT)/rtl/link/link_tx.v \
                       $(BACK_ROOT)/rtl/link/link_rx.v \
                       $(BACK_ROOT)/rtl/io/reset_sync.v \
                       $(BACK_ROOT)/rtl/common/ebr_outreg.v \
                       $(BACK_ROOT)/tb/prims/DP16KD.v $(BACK_COMMON)
BACK_TB_regs        := $(BACK_ROOT)/tb/units/regs/tb_regs.sv
BACK_RTL_regs       := $(BACK_ROOT)/rtl/regs/regs.v \
                       $(BACK_ROOT)/rtl/regs/stats.v \
                       $(BACK_ROOT)/rtl/regs/timebase.v \
                       $(BACK_ROOT)/rtl/regs/cfg_bridge.v \
                       $(BACK_ROOT)/rtl/regs/stat_bridge.v $(BACK_COMMON)

BACK_INCLUDES  := -I$(BACK_ROOT)/rtl/common -I$(BACK_ROOT)/rtl/regs
BACK_VFLAGS    := --timing --binary -j 0 --x-assign unique --x-initial unique \
                  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
                  -Wno-INITIALDLY --timescale 1ns/1ps

# A run passes only with exit status 0 and a summary line of 0 failed, so a
# crash, a time-out or a missing file is a failure.
define back_result
	@status=0; \
	timeout $(4) $(2) > $(BACK_BUILD)/$(1)/$(3).log 2>&1 || status=$$?; \
	grep -E '^(FAIL|INFO)' $(BACK_BUILD)/$(1)/$(3).log || true; \
	line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BACK_BUILD)/$(1)/$(3).log | tail -n 1); \
	if [ $$status -eq 124 ]; then echo "FAIL [$(1)] time-out after $(4) s"; fi; \
	if [ -z "$$line" ]; then \
	  echo "FAIL [$(1)] no summary line (exit $$status), see $(BACK_BUILD)/$(1)/$(3).log"; \
	  line="0 passed, 1 failed"; status=1; \
	fi; \
	if [ $$status -ne 0 ] && echo "$$line" | grep -q ' 0 failed$$'; then \
	  line=$$(echo "$$line" | sed -E 's/ 0 failed$$/ 1 failed/'); \
	fi; \
	echo "$$line" > $(BACK_BUILD)/$(1)/$(3).result; \
	echo "$$line"; \
	failed=$$(echo "$$line" | sed -E 's/.* ([0-9]+) failed/\1/'); \
	[ $$status -eq 0 ] && [ "$$failed" = 0 ]
endef

define back_missing
	@for f in $(BACK_TB_$(1)) $(BACK_RTL_$(1)); do \
	  [ -f $$f ] || { echo "FAIL [$(1)] missing $$f"; echo "0 passed, 1 failed"; \
	                  echo "0 passed, 1 failed" > $(BACK_BUILD)/$(1)/$(2).result; exit 1; }; \
	done
endef

# ============================================================================
# Verilator runs
# ============================================================================
.PHONY: test-units-back $(addprefix test-,$(UNITS_BACK))

$(addprefix test-,$(UNITS_BACK)): test-%:
	@mkdir -p $(BACK_BUILD)/$*
	@rm -f $(BACK_BUILD)/$*/verilator.result
	$(call back_missing,$*,verilator)
	@cd $(BACK_BUILD)/$* && $(VERILATOR) $(BACK_VFLAGS) $(BACK_INCLUDES) \
	  --top-module tb_$* -Mdir obj -o tb_$* $(BACK_TB_$*) $(BACK_RTL_$*) > build.log 2>&1 || \
	  { tail -n 30 build.log; echo "FAIL [$*] Verilator build failed"; echo "0 passed, 1 failed"; \
	    echo "0 passed, 1 failed" > verilator.result; exit 1; }
	$(call back_result,$*,sh -c 'cd $(BACK_BUILD)/$* && ./obj/tb_$*',verilator,$(BACK_TIMEOUT))

# The unit names map onto the testbench that holds them
test-envelope_buffer test-ring_manager: test-pool
test-seq_check test-sram_ctrl: test-seq
test-link_tx test-link_rx: test-link
test-stats test-timebase test-cfg_bridge test-stat_bridge: test-regs

# Runs every group even after a failure, then prints the sum
test-units-back:
	@mkdir -p $(BACK_BUILD); status=0; \
	for unit in $(UNITS_BACK); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory test-$$unit > $(BACK_BUILD)/$$unit.make.log 2>&1 || status=1; \
	  echo "$$unit: $$(( $$(date +%s) - start )) s"; \
	done; \
	passed=0; failed=0; \
	for unit in $(UNITS_BACK); do \
	  result=$(BACK_BUILD)/$$unit/verilator.result; \
	  if [ -f $$result ]; then line=$$(cat $$result); else line="0 passed, 1 failed"; status=1; fi; \
	  echo "$$unit: $$line"; \
	  passed=$$((passed + $$(echo "$$line" | sed -E 's/ passed.*//'))); \
	  failed=$$((failed + $$(echo "$$line" | sed -E 's/.* ([0-9]+) failed/\1/'))); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$status -eq 0 ] && [ $$failed -eq 0 ]

# ============================================================================
# Icarus runs (four-state, outside CI)
# ============================================================================
# The link run takes 5 to 8 minutes in Icarus, against 2 s in Verilator,
# because its 2^16 wrap test alone sends 66,000 frames. The Icarus limit is
# kept well above that to leave room on a loaded machine.
BACK_ICARUS_TIMEOUT ?= 1200

.PHONY: test-units-back-icarus $(addsuffix -icarus,$(addprefix test-,$(UNITS_BACK)))

$(addsuffix -icarus,$(addprefix test-,$(UNITS_BACK))): test-%-icarus:
	@mkdir -p $(BACK_BUILD)/$*
	@rm -f $(BACK_BUILD)/$*/icarus.result
	$(call back_missing,$*,icarus)
	@cd $(BACK_BUILD)/$* && $(IVERILOG) -g2012 $(BACK_INCLUDES) -s tb_$* \
	  -o tb_$*.vvp $(BACK_TB_$*) $(BACK_RTL_$*) > icarus_build.log 2>&1 || \
	  { tail -n 30 icarus_build.log; echo "FAIL [$*] Icarus build failed"; echo "0 passed, 1 failed"; \
	    echo "0 passed, 1 failed" > icarus.result; exit 1; }
	$(call back_result,$*,$(VVP) -n $(BACK_BUILD)/$*/tb_$*.vvp,icarus,$(BACK_ICARUS_TIMEOUT))

test-units-back-icarus:
	@status=0; passed=0; failed=0; \
	for unit in $(UNITS_BACK); do \
	  mkdir -p $(BACK_BUILD)/$$unit; \
	  $(MAKE) --no-print-directory test-$$unit-icarus > $(BACK_BUILD)/$$unit.icarus.make.log 2>&1 || status=1; \
	  result=$(BACK_BUILD)/$$unit/icarus.result; \
	  if [ -f $$result ]; then line=$$(cat $$result); else line="0 passed, 1 failed"; status=1; fi; \
	  echo "$$unit: $$line"; \
	  passed=$$((passed + $$(echo "$$line" | sed -E 's/ passed.*//'))); \
	  failed=$$((failed + $$(echo "$$line" | sed -E 's/.* ([0-9]+) failed/\1/'))); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$status -eq 0 ] && [ $$failed -eq 0 ]
