# ==============================================================================
# Makefile                     Build, test and sign-off targets
# ==============================================================================
SHELL  := /bin/bash
CONFIG := signoff/sawatch_dpu.toml
JOBS   ?= 8

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

.PHONY: test model-test cases bench mutants coverage fourstate fourstate-final

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
test: model-test bench mutants coverage fourstate place early check-floorplan

# ------------------------------------------------------------------------------
# Reference model and test cases
# ------------------------------------------------------------------------------
model-test:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------
bench:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(JOBS) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) -j $(JOBS) --only coverage --out build/signoff/coverage

# ------------------------------------------------------------------------------
# Four-state simulation in Icarus
# ------------------------------------------------------------------------------
fourstate:
	python3 scripts/fourstate.py --out build/fourstate/rtl

-include flow/flow.mk

# The netlist path comes from flow.mk, so this target follows the include
fourstate-final: $(FLOW_RESULTS)/6_final.gds
	python3 scripts/fourstate.py --out build/fourstate/final $(FLOW_RESULTS)/6_final.v

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------
.PHONY: clock-checks scan-shift check-final own-checks sram-corners landing

clock-checks: $(FLOW_RESULTS)/6_final.gds
	python3 scripts/clock_checks.py $(FLOW_RESULTS)/6_final.odb --work build/clock/final

scan-shift: $(FLOW_RESULTS)/6_final.gds
	python3 scripts/scan_shift.py $(FLOW_RESULTS)/6_final.v build/scan_shift

check-final: $(FLOW_RESULTS)/6_final.gds
	openroad -python -no_splash -exit scripts/check_floorplan.py \
	  $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/2_floorplan.odb flow/layout.mk

# Review case S2: the SRAMs scaled to the slow and fast corners
sram-corners: $(FLOW_RESULTS)/4_cts.odb
	python3 flow/sram_corners.py build/sram_corners --database $<

# Up-pass landing on the bench runs, from the sources alone
landing:
	python3 scripts/landing_check.py --out build/landing

# Every check runs, so that one miss does not hide another, and the target
# fails if any of them failed
OWN_CHECKS = clock-checks scan-shift check-final fourstate-final landing

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"
