# zenith_sar build
SHELL := /bin/bash
CONFIG := signoff/zenith_sar.toml

# installed tools, unless the environment names others
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

.PHONY: all model bench checks ci ci-function ci-flow ci-early signoff check-final-floorplan check-scan check-em clean

all: place

-include flow/flow.mk
-include flow/back.mk

model:
	bash protocol/run_models.sh

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

checks:
	bash tests/latency/run.sh
	bash tests/fourstate/run.sh

ci-flow: place
	openroad -exit -no_init flow/scripts/check_floorplan.tcl

ci-early: place
	signoff run $(CONFIG) --early build/flow/results/3_place.odb --out build/signoff/ci-early

ci: ci-function checks ci-flow ci-early
	@echo "ci: 4 passed, 0 failed"

# sign-off
# The command judges the final layout in every mode and corner, and the project's own checks cover what it
# does not measure. Every check runs, whatever the others gave, and the target fails unless the command
# prints SIGNOFF PASS and every own check passes.
SIGNOFF_OUT := build/signoff/zenith_sar
SIGNOFF_JOBS ?= 8
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
OWN_CHECKS := checks check-final-floorplan check-clocks check-topmetal2 check-scan check-em

signoff: finish views
	@mkdir -p build/signoff; \
	failed=""; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) | tee build/signoff/zenith_sar.log; \
	tail -n 1 build/signoff/zenith_sar.log | grep -q '^SIGNOFF PASS' || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: not signed off, failed:$$failed"; exit 1; fi; \
	echo "make signoff: SIGNOFF PASS and every own check passed"

check-final-floorplan: finish
	FLOORPLAN_DB=build/flow/results/6_final.odb openroad -exit -no_init flow/scripts/check_floorplan.tcl

check-scan: finish
	bash tests/scan/run.sh build/flow/results/6_final.v

check-em: finish
	timeout 900 openroad -python -no_splash -exit -threads 1 flow/scripts/check_em.py \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(SIGNOFF_OUT)/ir build/flow/results/6_final.odb

clean:
	rm -rf build/flow build/signoff
