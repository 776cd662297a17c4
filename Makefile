# ============================================================================
# Makefile  Build, test and release flow of the feed handler
# ============================================================================

BUILD     ?= build
SEED      ?= 1
SEEDS     ?= 1 2 3 4
DEVICE    := --85k --package CABGA756 --speed 8
LPF       := constraints/feed_top.lpf
RTL       := $(sort $(shell find rtl -name '*.v'))
INCLUDES  := rtl/common/secded72.vh
PRIMS     := $(sort $(wildcard tb/prims/*.v))
STAGE     := BUILD=$(BUILD) scripts/stage.py
export TMPDIR ?= /tmp

.PHONY: ci test lint test-model test-pins test-flow-reports test-units test-top test-xcheck \
        synth pack pnr release release-pnr bitstream coverage netlist-smoke \
        model mutants clean

# ============================================================================
# CI
# ============================================================================
# .ci/run starts synth and pack beside the tests, so the sum stays near
# twenty minutes; "make ci" runs the same steps one after the other.
ci: test synth pack

test: lint test-model test-pins test-flow-reports test-units test-top test-xcheck mutants

lint:
	verilator --lint-only -Wall --timescale 1ns/1ps -Irtl/common \
	    $(RTL) $(PRIMS) --top-module feed_top

test-model:
	$(MAKE) -C refmodel test BUILD=$(abspath $(BUILD))/refmodel

test-pins:
	scripts/test_check_pins.sh
	python3 scripts/check_pins.py --top rtl/feed_top.v $(LPF)

test-flow-reports:
	scripts/test_flow_reports.sh

test-units: test-units-front test-units-back

test-top:
	TBTOP_BUILD=$(abspath $(BUILD))/tbtop tb/top/run_verilator.sh ci

# The four-state run goes to the end of a scenario whose traffic starts
# right after its short set-up, so the SRAM and the link are checked under
# envelope traffic, and the lanes are compared with the model.
test-xcheck:
	TBTOP_BUILD=$(abspath $(BUILD))/tbtop-icarus tb/top/run_icarus.sh --full --min-envelopes 1 xcheck_short

include tb/units/units.mk
include tb/units/units_back.mk

# ============================================================================
# Synthesis and packing
# ============================================================================
synth: $(BUILD)/synth/feed_top.json

$(BUILD)/synth/feed_top.json: $(RTL) $(INCLUDES)
	mkdir -p $(BUILD)/synth
	# Yosys runs single-threaded, because its threaded passes overflowed a
	# thread stack on this design and gave netlists that differ run to run.
	export YOSYS_MAX_THREADS=1; \
	$(STAGE) synth --in $(RTL) $(INCLUDES) --out $@ -- \
	    yosys -q -l $(BUILD)/synth/synth.log -p "read_verilog -Irtl/common $(RTL); \
	    synth_ecp5 -nowidelut -top feed_top -json $@"
	scripts/report.py synth $(BUILD)/synth/synth.log

pack: $(BUILD)/synth/feed_top.json
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only \
	    -l $(BUILD)/synth/pack.log
	scripts/report.py pack $(BUILD)/synth/pack.log

# ============================================================================
# Place and route, release
# ============================================================================
# Every seed runs with its own log. The placer uses one core and router2 two
# threads, so seeds run side by side. Router2 takes its cost settings only
# from the netlist, so they are written into a copy of it first.
ROUTER2 := router2/bbMargin/x=16 router2/bbMargin/y=16

pnr: $(BUILD)/pnr/seed$(SEED)/feed_top.config

$(BUILD)/pnr/seed%/feed_top.config: $(BUILD)/synth/feed_top.json $(LPF) scripts/route_settings.py
	mkdir -p $(BUILD)/pnr/seed$*
	$(STAGE) settings-seed$* --in $< scripts/route_settings.py \
	    --out $(BUILD)/pnr/seed$*/netlist.json -- \
	    scripts/route_settings.py $< $(BUILD)/pnr/seed$*/netlist.json $(ROUTER2)
	$(STAGE) pnr-seed$* --in $(BUILD)/pnr/seed$*/netlist.json $(LPF) --out $@ -- \
	    nextpnr-ecp5 $(DEVICE) --json $(BUILD)/pnr/seed$*/netlist.json --lpf $(LPF) \
	    --placer static --router router2 --threads 2 --seed $* \
	    --report $(BUILD)/pnr/seed$*/report.json --detailed-timing-report \
	    --write $(BUILD)/pnr/seed$*/routed.json \
	    --textcfg $@ -l $(BUILD)/pnr/seed$*/pnr.log

# Every seed is routed and judged even when another fails, on its log (each
# clock against its required frequency, hold), on its routed netlist (the
# edge clock, which has no Fmax line) and on its timing report (each
# crossing against its bound). The release needs the committed seed (SEED)
# and at least one of the others to pass.
release-pnr: $(BUILD)/synth/feed_top.json
	-$(MAKE) -k $(foreach seed,$(SEEDS),$(BUILD)/pnr/seed$(seed)/feed_top.config)
	status=0; others=0; \
	$(foreach seed,$(SEEDS),echo "seed $(seed)"; \
	  if scripts/report.py pnr --routed $(BUILD)/pnr/seed$(seed)/routed.json \
	         $(BUILD)/pnr/seed$(seed)/pnr.log && \
	     scripts/crossings.py $(BUILD)/pnr/seed$(seed)/report.json; then \
	    [ $(seed) = $(SEED) ] || others=$$((others + 1)); \
	  elif [ $(seed) = $(SEED) ]; then status=1; fi;) \
	echo "committed seed $(SEED) $$([ $$status = 0 ] && echo met || echo missed), other seeds met: $$others"; \
	[ $$others -ge 1 ] || status=1; \
	exit $$status

bitstream: $(BUILD)/pnr/seed$(SEED)/feed_top.config
	ecppack --compress $< $(BUILD)/pnr/seed$(SEED)/feed_top.bit

# The scenarios' own verdicts belong to test-top, so a failing scenario does
# not stop the coverage run. The report then needs fresh data from every
# short scenario, and fails on a missing one.
TB_JOBS        ?= $(shell nproc)
COVERAGE_BUILD := $(abspath $(BUILD))/tbtop-coverage
SHORT_CASES    := $(filter-out long_run long_full,$(basename $(notdir $(wildcard tests/cases/*.scn))))

coverage:
	rm -rf $(COVERAGE_BUILD)/runs
	-TBTOP_BUILD=$(COVERAGE_BUILD) tb/top/run_verilator.sh --coverage --jobs $(TB_JOBS) ci
	tb/top/coverage_report.py --info $(COVERAGE_BUILD)/coverage.info \
	    $(foreach case,$(SHORT_CASES),$(COVERAGE_BUILD)/runs/$(case)/coverage.dat)

netlist-smoke: $(BUILD)/synth/feed_top.json
	NETLIST_BUILD=$(abspath $(BUILD))/netlist tb/top/run_netlist.sh --jobs $(TB_JOBS) $<

release: test synth pack release-pnr bitstream coverage netlist-smoke
	TBTOP_BUILD=$(abspath $(BUILD))/tbtop tb/top/run_verilator.sh release

# ============================================================================
# Protocol models and planted faults
# ============================================================================
model:
	$(MAKE) -C model all mutants

mutants:
	BUILD=$(abspath $(BUILD)) scripts/mutants.py run

clean:
	rm -rf $(BUILD)/*
