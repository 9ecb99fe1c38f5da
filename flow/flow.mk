FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK = $(FLOW_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/omegna_acq/base
FLOW_REPORTS = $(FLOW_WORK)/reports
ORFS = $(MAKE) --no-print-directory -C $(FLOW_ROOT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK)
OPENROAD = openroad -no_init -no_splash -threads 8 -exit

.PHONY: synth floorplan place ci-place early check-floorplan test-flow-checks

# STAGES
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place
	cd $(FLOW_ROOT) && PLACE_STAGE=global $(OPENROAD) flow/report_place.tcl
	cd $(FLOW_ROOT) && PLACE_STAGE=detailed $(OPENROAD) flow/report_place.tcl

# CI
# Runs through global placement, then fails on an unconstrained endpoint, an
# SDC name that matches nothing, an illegal macro or an unconnected supply.
ci-place:
	$(ORFS) 3_3_place_gp
	mkdir -p $(FLOW_REPORTS)
	cd $(FLOW_ROOT) && $(OPENROAD) flow/ci_grid.tcl 2>&1 | tee $(FLOW_REPORTS)/ci_grid.log
	grep -q '^CI GRID PASS$$' $(FLOW_REPORTS)/ci_grid.log
	for mode in func scan_shift scan_capture; do \
	  cd $(FLOW_ROOT) && FLOW_MODE=$$mode $(OPENROAD) flow/ci_place.tcl > $(FLOW_REPORTS)/ci_place_$$mode.log 2>&1; \
	  cat $(FLOW_REPORTS)/ci_place_$$mode.log; \
	  ! grep -E '^\[(WARNING|ERROR) STA-[0-9]+\].*(not found|no valid objects)' $(FLOW_REPORTS)/ci_place_$$mode.log || exit 1; \
	  grep -q '^CI PLACE PASS$$' $(FLOW_REPORTS)/ci_place_$$mode.log || exit 1; \
	done

early:
	cd $(FLOW_ROOT) && signoff run signoff/omegna_acq.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb

# FLOORPLAN TARGETS
# The check reads the detailed placement when there is one, else the global
# placement that CI stops at.
FLOORPLAN_ODB ?= $(firstword $(wildcard $(FLOW_RESULTS)/3_place.odb) $(FLOW_RESULTS)/3_3_place_gp.odb)

check-floorplan:
	cd $(FLOW_ROOT) && FLOORPLAN_ODB=$(FLOORPLAN_ODB) $(OPENROAD) scripts/check_floorplan.tcl

test-flow-checks:
	$(FLOW_ROOT)/tests/flow/run.sh
