# Pomeroy-RTR build and checks. Stages write under build/ and are redone
# when the content of their inputs changes.

NUM_CORES ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: signoff scan-shift ci model cases check-cases unit bench bench-port bench-router bench-units mutants \
        flow-ci xcheck signoff clean-signoff own-checks views release

FLOW := $(MAKE) --no-print-directory -f flow/Makefile
CHIP_FLOW := $(MAKE) --no-print-directory -f flow/spw_router.mk

# Murphi models (outside CI)
MURPHI_MODELS := $(wildcard model/murphi/*.m)

model:
	@mkdir -p build/model
	@set -e; for m in $(MURPHI_MODELS); do \
	  name=$$(basename $$m .m); \
	  echo "== $$name"; \
	  rumur $$m --output build/model/$$name.c; \
	  cc -O2 -mcx16 -o build/model/$$name build/model/$$name.c -lpthread; \
	  timeout 300 build/model/$$name; \
	done

# reference model and generated cases
cases:
	$(PYTHON) model/gen_cases.py tests/cases

check-cases:
	@rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/gen_cases.py build/cases
	diff -r tests/cases build/cases

unit:
	$(PYTHON) -m unittest discover -s tests/model -t . -v

# function checks at both levels
BENCH_JOBS ?= 4

bench-port:
	$(SIGNOFF) run signoff/spw_port.toml --only lock,design,bench -j $(BENCH_JOBS) --out build/ci/spw_port.function

bench-router:
	$(SIGNOFF) run signoff/spw_router.toml --only lock,design,bench -j $(BENCH_JOBS) --out build/ci/spw_router.function

bench: bench-port bench-router

# Unit bench of rmap_port0, where the switch side can write as often as the
# interface allows (the chip's switch never does, so only this bench sees a
# clk_cfg side that leaves reset early)
UNIT_DIR := build/ci/rmap_port0
UNIT_TESTS := stream reset_cfg reset_core reset_mixed
UNIT_RTL ?= rtl/lib/rst_sync.v rtl/top/rmap_port0.v
bench-units:
	@rm -rf $(UNIT_DIR) && mkdir -p $(UNIT_DIR)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --Mdir $(UNIT_DIR)/obj --cc --main --exe --prefix Vbench --top-module rmap_port0_tb -o bench \
	  --x-initial unique --x-assign unique \
	  $(UNIT_RTL) tb/tb_pkg.sv tb/rmap_port0_tb.sv > $(UNIT_DIR)/build.log 2>&1
	$(MAKE) -s -C $(UNIT_DIR)/obj -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(UNIT_DIR)/build.log 2>&1
	@set -e; for test in $(UNIT_TESTS); do for seed in 1 2 3; do \
	  log=$(UNIT_DIR)/$$test.$$seed.log; \
	  $(UNIT_DIR)/obj/bench +test=$$test +verilator+seed+$$seed > $$log 2>&1 || true; \
	  if grep -q '^BENCH PASS' $$log; then echo "rmap_port0_tb +test=$$test seed $$seed: PASS"; \
	  else echo "rmap_port0_tb +test=$$test seed $$seed: FAIL, see $$log"; exit 1; fi; \
	done; done

mutants:
	$(SIGNOFF) run signoff/spw_port.toml --only coverage,mutants -j $(BENCH_JOBS) --out build/ci/spw_port.mutants
	$(SIGNOFF) run signoff/spw_router.toml --only coverage,mutants -j $(BENCH_JOBS) --out build/ci/spw_router.mutants

# formal equivalence of the surviving mutants
.PHONY: prove-mutants
prove-mutants:
	scripts/prove_mutants.sh

xcheck:
	scripts/xcheck_reset.sh

clean-signoff:
	rm -rf build/signoff build/ci

# both levels to placement with their floorplan checks, the partition's scan
# shift, and each level's early run
flow-ci:
	$(FLOW) place check
	scripts/scan_shift.sh build/spw_port/results 1
	$(SIGNOFF) run signoff/spw_port.toml --early build/spw_port/results/3_place.odb --out build/ci/spw_port.early
	$(CHIP_FLOW) chip-check
	$(SIGNOFF) run signoff/spw_router.toml --early build/spw_router/results/1_2_yosys.v --out build/ci/spw_router.early

# Make stops at the first failing step, so reaching the summary means all passed.
CI_STEPS := bench-port bench-router bench-units mutants prove-mutants unit check-cases xcheck flow-ci

ci:
	@set -e; for step in $(CI_STEPS); do \
	  echo "== ci step $$step"; \
	  $(MAKE) --no-print-directory $$step; \
	done
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# scan shift through every chain of the newest database of each level
scan-shift:
	scripts/scan_shift.sh build/spw_port/results 1
	scripts/scan_shift.sh build/spw_router/results 6 build/spw_port/results

# The project's own checks of the finished levels: cells and utilization as
# placed, static IR drop across the levels, flat timing of the whole
# hierarchy in both modes, the chip's signals kept below the top metals
# but at the bond pads, no net of the top routed round a partition, and the
# top-metal spacing and fill rules that the sign-off's deck does not show. Each
# writes build/own/NAME/summary.txt with a PASS or MISS line per figure, and
# all run before the target fails.
own-checks:
	@failed=""; \
	openroad -no_init -exit scripts/check_cells.tcl || failed="$$failed cells"; \
	openroad -no_init -exit scripts/check_top_layer.tcl || failed="$$failed top-layer"; \
	openroad -no_init -exit scripts/check_detours.tcl || failed="$$failed detours"; \
	$${PYTHON_EXE:-python3} scripts/check_top_metals.py || failed="$$failed top-metals"; \
	scripts/check_ir.sh || failed="$$failed ir"; \
	scripts/flat_timing.sh || failed="$$failed flat-timing"; \
	if [ -n "$$failed" ]; then echo "make own-checks: failed:$$failed"; exit 1; fi

# Every level from its sources to GDS with every hand-off view (make views),
# then the sign-off runs and the own scripts. Each step after the views runs
# even when an earlier check fails, and the target fails at the end if any did.
signoff:
	$(MAKE) --no-print-directory views
	$(FLOW) check
	$(CHIP_FLOW) chip-check
	@failed=""; \
	scripts/scan_shift.sh build/spw_port/results 1 || failed="$$failed scan-shift-port"; \
	scripts/scan_shift.sh build/spw_router/results 6 build/spw_port/results || failed="$$failed scan-shift-chip"; \
	scripts/xcheck_reset.sh || failed="$$failed xcheck"; \
	$(SIGNOFF) run signoff/spw_port.toml -j 6 || failed="$$failed spw_port"; \
	$(SIGNOFF) run signoff/spw_router.toml -j 6 || failed="$$failed spw_router"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

# The release bars of both levels on the built layouts (signoff run --release),
# each in a folder of its own so that it can run beside make signoff's runs
release:
	@failed=""; \
	$(SIGNOFF) run signoff/spw_port.toml --release -j 6 --out build/release/spw_port || failed="$$failed spw_port"; \
	$(SIGNOFF) run signoff/spw_router.toml --release -j 6 --out build/release/spw_router || failed="$$failed spw_router"; \
	if [ -n "$$failed" ]; then echo "make release: failed:$$failed"; exit 1; fi

# Hand-off views of both levels in build/views, each checked as it is written
views:
	$(FLOW) finish views
	$(CHIP_FLOW) chip-gds
	scripts/write_views.sh
