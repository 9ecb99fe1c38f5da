FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK = $(FLOW_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/omegna_acq/$(or $(FLOW_VARIANT),base)
FLOW_REPORTS = $(FLOW_WORK)/reports
FLOW_VARIANT_REPORTS = $(FLOW_REPORTS)/ihp-sg13g2/omegna_acq/$(or $(FLOW_VARIANT),base)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_ROOT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK)
OPENROAD = openroad -no_init -no_splash -threads 8 -exit

.PHONY: synth floorplan place cts route gds signoff-run own-checks ci-place early check-floorplan test-flow-checks

# STAGES
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place
	for stage in global detailed; do \
	  cd $(FLOW_ROOT) && PLACE_STAGE=$$stage PLACE_RESULTS=$(FLOW_RESULTS) PLACE_REPORTS=$(FLOW_VARIANT_REPORTS) \
	    $(OPENROAD) flow/report_place.tcl || exit 1; \
	done

cts:
	$(ORFS) cts

route:
	$(ORFS) route

# The seal ring and the fill are added to the GDS alone, then the picture of
# the routed chip is drawn from it.
KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
FINAL_GDS = $(ECO_RESULTS)/omegna_acq.gds

# ECO
# The routed design of the variant is repaired once more on its extracted
# parasitics in rounds. In each round, func, scan_capture and scan_shift are
# repaired in that order, each in a session of its own (flow/eco_repair.tcl)
# after an extraction session of its own at both sign-off corners' RC
# (flow/eco_extract.tcl): slew, capacitance and hold in every mode, and pin
# buffers at the SRAMs in func. The nets that changed are routed again around
# the others (flow/eco_route.tcl). The routed result is then extracted again
# and judged in every mode (flow/eco_check.tcl), since the new wires add
# coupling to nets that no repair changed; another round follows while any pin is
# over its slew or capacitance limit or any slack is negative, up to
# ECO_ROUNDS. What is still over after the last round is printed and left to
# sign-off. The result is the 5_route.odb of the variant NAME_eco, which the
# flow then finishes. Each script ends on a line that says it is done, and a
# log without it fails the target, since the flow's run target keeps no exit
# code.
ECO_VARIANT = $(or $(FLOW_VARIANT),base)_eco
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/omegna_acq/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/omegna_acq/$(ECO_VARIANT)
ECO_MODES = func scan_capture scan_shift
ECO_ROUNDS = 3
ECO_RUN = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run

.PHONY: eco
eco: $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_route.odb $(addprefix $(FLOW_ROOT)/flow/,eco_extract.tcl eco_session.tcl eco_repair.tcl eco_check.tcl eco_route.tcl setup.tcl route.tcl macro_diodes.tcl layer_rc.tcl)
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cd $(FLOW_RESULTS) && cp -p 1_* 2_* 3_* 4_* 5_1_* 5_2_* 5_3_* 5_route.sdc mem.json clock_period.txt $(ECO_RESULTS)/
	input=$(FLOW_RESULTS)/5_route.odb; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  nets=$(ECO_RESULTS)/eco_nets_r$$round.txt; : > $$nets; \
	  for mode in $(ECO_MODES); do \
	    stem=5_4_eco_r$${round}_$$mode; \
	    spefs="ECO_SPEF_SLOW=$(ECO_RESULTS)/$${stem}_slow.spef ECO_SPEF_FAST=$(ECO_RESULTS)/$${stem}_fast.spef"; \
	    $(ECO_RUN) RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=$${stem}_extract ECO_IN=$$input $$spefs; \
	    grep -q "^ECO EXTRACT DONE" $(ECO_LOGS)/$${stem}_extract.log || exit 1; \
	    $(ECO_RUN) RUN_SCRIPT=flow/eco_repair.tcl RUN_LOG_NAME_STEM=$$stem ECO_MODE=$$mode \
	      ECO_IN=$$input $$spefs ECO_OUT=$(ECO_RESULTS)/$$stem.odb ECO_NETS=$$nets; \
	    grep -q "^ECO REPAIR DONE $$mode" $(ECO_LOGS)/$$stem.log || exit 1; \
	    input=$(ECO_RESULTS)/$$stem.odb; \
	  done; \
	  stem=5_5_eco_r$${round}_route; \
	  $(ECO_RUN) RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=$$stem ECO_IN=$$input \
	    ECO_OUT=$(ECO_RESULTS)/$$stem.odb ECO_NETS=$$nets; \
	  grep -q "^ECO ROUTE DONE" $(ECO_LOGS)/$$stem.log || exit 1; \
	  input=$(ECO_RESULTS)/$$stem.odb; \
	  stem=5_6_eco_r$${round}_check; \
	  spefs="ECO_SPEF_SLOW=$(ECO_RESULTS)/$${stem}_slow.spef ECO_SPEF_FAST=$(ECO_RESULTS)/$${stem}_fast.spef"; \
	  $(ECO_RUN) RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=$${stem}_extract ECO_IN=$$input $$spefs; \
	  grep -q "^ECO EXTRACT DONE" $(ECO_LOGS)/$${stem}_extract.log || exit 1; \
	  over=0; \
	  for mode in $(ECO_MODES); do \
	    $(ECO_RUN) RUN_SCRIPT=flow/eco_check.tcl RUN_LOG_NAME_STEM=$${stem}_$$mode ECO_MODE=$$mode \
	      ECO_IN=$$input $$spefs; \
	    grep -q "^ECO CHECK DONE $$mode" $(ECO_LOGS)/$${stem}_$$mode.log || exit 1; \
	    count=$$(sed -n "s/^ECO CHECK $$mode \([0-9]*\)$$/\1/p" $(ECO_LOGS)/$${stem}_$$mode.log); \
	    test -n "$$count" || exit 1; \
	    echo "ECO round $$round, $$mode: $$count over"; \
	    over=$$((over + count)); \
	  done; \
	  test $$over -eq 0 && break; \
	  test $$round -lt $(ECO_ROUNDS) || { echo "ECO: $$over still over after $(ECO_ROUNDS) rounds, left to sign-off"; \
	    grep -h "^ECO CHECK over" $(ECO_LOGS)/$${stem}_*.log; }; \
	done; \
	cp -p $$input $@

gds:
	$(ORFS) route
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-finish
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(FINAL_GDS) $(FLOW_REPORTS)/omegna_acq_routed.png

$(FINAL_GDS): $(ECO_RESULTS)/6_final.gds $(FLOW_ROOT)/flow/gds_finish.py
	cd $(FLOW_ROOT) && $(KLAYOUT_KIT) GDS_IN=$< DEF_IN=$(ECO_RESULTS)/6_final.def GDS_OUT=$@ \
	  klayout -n sg13g2 -zz -r flow/gds_finish.py 2>&1 | tee $(ECO_LOGS)/6_seal_fill.log
	test -s $@

$(FLOW_REPORTS)/omegna_acq_routed.png: $(FINAL_GDS) $(FLOW_ROOT)/flow/layout_picture.py
	cd $(FLOW_ROOT) && GDS_IN=$< PNG_OUT=$@ klayout -zz -r flow/layout_picture.py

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
	cd $(FLOW_ROOT) && signoff run signoff/omegna_acq.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(FLOW_ROOT)/build/signoff/early

# FLOORPLAN TARGETS
# The check reads the detailed placement when there is one, else the global
# placement that CI stops at.
FLOORPLAN_ODB ?= $(firstword $(wildcard $(FLOW_RESULTS)/3_place.odb) $(FLOW_RESULTS)/3_3_place_gp.odb)

check-floorplan:
	cd $(FLOW_ROOT) && FLOORPLAN_ODB=$(FLOORPLAN_ODB) $(OPENROAD) scripts/check_floorplan.tcl

test-flow-checks:
	$(FLOW_ROOT)/tests/flow/run.sh

# SIGN-OFF
# One whole run of the sign-off tool on the finished layout, then the
# project's own checks on the same layout and the tool's parasitics. Every
# check runs, and the target fails at the end if any of them failed.
SIGNOFF_OUT = $(FLOW_ROOT)/build/signoff-phys/full
# The base must have every spare free; a metal revision may use some.
SPARES_USED_OK ?= 0
SIGNOFF_SPEF = $(SIGNOFF_OUT)/parasitics
OWN_OUT = $(FLOW_ROOT)/build/signoff-phys/own

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff-run:
	mkdir -p $(dir $(SIGNOFF_OUT))
	cd $(FLOW_ROOT) && signoff run signoff/omegna_acq.toml -D variant=$(ECO_VARIANT) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_OUT).log
	grep -Eq '^SIGNOFF (PASS|OPEN)' $(SIGNOFF_OUT).log

own-checks:
	mkdir -p $(OWN_OUT)
	cd $(FLOW_ROOT) && export ODB=$(ECO_RESULTS)/6_final.odb && failed=0; \
	for script in utilization hold_buffers layers_pins; do \
	  $(OPENROAD) scripts/$$script.tcl > $(OWN_OUT)/$$script.log 2>&1 || failed=1; \
	  tail -n 3 $(OWN_OUT)/$$script.log; \
	done; \
	USED_OK=$(SPARES_USED_OK) $(OPENROAD) scripts/spare_spread.tcl > $(OWN_OUT)/spare_spread.log 2>&1 || failed=1; \
	tail -n 5 $(OWN_OUT)/spare_spread.log; \
	$(OPENROAD) scripts/wire_connectivity.tcl > $(OWN_OUT)/wire_connectivity.log 2>&1 || failed=1; \
	tail -n 2 $(OWN_OUT)/wire_connectivity.log; \
	for mode in func scan_shift scan_capture; do \
	  for corner in slow fast; do \
	    MODE=$$mode CORNER=$$corner SPEF=$$(ls $(SIGNOFF_SPEF)/$$corner*.spef 2>/dev/null | head -n 1) \
	      $(OPENROAD) scripts/clock_checks.tcl > $(OWN_OUT)/clock_checks_$${mode}_$$corner.log 2>&1 || failed=1; \
	    tail -n 3 $(OWN_OUT)/clock_checks_$${mode}_$$corner.log; \
	  done; \
	done; \
	for mode in func scan_capture; do \
	  for corner in slow fast; do \
	    case $$corner in \
	      slow) spef=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef ;; \
	      fast) spef=$(SIGNOFF_SPEF)/fast_1p32V_m40C.spef ;; \
	    esac; \
	    MODE=$$mode CORNER=$$corner SPEF=$$spef OUT=$(OWN_OUT)/sram_clock \
	      $(OPENROAD) scripts/sram_clock_table.tcl > $(OWN_OUT)/sram_clock_$${mode}_$$corner.log 2>&1 || failed=1; \
	    tail -n 1 $(OWN_OUT)/sram_clock_$${mode}_$$corner.log; \
	  done; \
	done; \
	IN=$(OWN_OUT)/sram_clock TABLE=$(OWN_OUT)/sram_clock_table.rst tclsh scripts/sram_clock_merge.tcl \
	  > $(OWN_OUT)/sram_clock_table.log 2>&1 || failed=1; \
	tail -n 1 $(OWN_OUT)/sram_clock_table.log; \
	scripts/xprop_sim.sh --out $(OWN_OUT)/xprop > $(OWN_OUT)/xprop.log 2>&1 || failed=1; \
	tail -n 3 $(OWN_OUT)/xprop.log; \
	scripts/scan_shift_sim.sh --netlist $(ECO_RESULTS)/6_final.v --chains $(FLOW_VARIANT_REPORTS)/scan_chains.txt \
	  --out $(OWN_OUT)/scan_shift > $(OWN_OUT)/scan_shift.log 2>&1 || failed=1; \
	tail -n 3 $(OWN_OUT)/scan_shift.log; \
	exit $$failed

# LAYOUT CHECKS
# The kit's rules that sign-off leaves out on this die: the main and maximal
# DRC decks on windows of the pad ring, straps and core ring, where the pads'
# own cuts are read too, and the antenna ratios with the metal and gates
# inside the macros, a diode counting only from the layer that joins it. The
# two run side by side.
.PHONY: layout-checks drc-cuts antenna-strict
layout-checks:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j2 drc-cuts antenna-strict

drc-cuts:
	mkdir -p $(OWN_OUT)
	set -o pipefail; cd $(FLOW_ROOT) && $(PYTHON_EXE) scripts/drc_cuts.py --gds $(FINAL_GDS) --top omegna_acq \
	  --out $(OWN_OUT)/drc_cuts --jobs 2 --threads 3 2>&1 | tee $(OWN_OUT)/drc_cuts.log

antenna-strict:
	mkdir -p $(OWN_OUT)
	set -o pipefail; cd $(FLOW_ROOT) && scripts/antenna_strict.sh $(FINAL_GDS) omegna_acq $(OWN_OUT)/antenna 6 2>&1 \
	  | tee $(OWN_OUT)/antenna_strict.log
