# HAND-OFF VIEWS
# Every view is taken from the finished database of the ECO variant and the
# GDS with seal ring and fill. Each openroad session ends on a DONE line, and
# the recipe fails where that line or a view is missing or empty. Each view's
# wall time is printed as it is written.
HANDOFF_DIR ?= build/handoff
HANDOFF_ODB = $(ECO_RESULTS)/6_final.odb
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func scan_shift scan_capture
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
SRAM_TABLE ?= $(OWN_OUT)/sram_clock_table.rst

HANDOFF_VIEWS = gds/omegna_acq.gds lef/omegna_acq.lef netlist/omegna_acq.v netlist/omegna_acq_pwr.v \
	$(foreach corner,$(HANDOFF_CORNERS),spef/omegna_acq_$(corner).spef lib/omegna_acq_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc) doc/pads.rst doc/sram_clock_table.rst

.PHONY: handoff
handoff:
	cd $(FLOW_ROOT) && for input in $(HANDOFF_ODB) $(FINAL_GDS) $(SRAM_TABLE); do \
	  test -s $$input || { echo "HANDOFF FAIL: $$input is missing or empty"; exit 1; }; \
	done
	cd $(FLOW_ROOT) && rm -f $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) && \
	  mkdir -p $(addprefix $(HANDOFF_DIR)/,gds lef lib netlist spef constraints doc logs)

# GDS
	cd $(FLOW_ROOT) && start=$$SECONDS && \
	  cp $(FINAL_GDS) $(HANDOFF_DIR)/gds/omegna_acq.gds && \
	  cmp -s $(FINAL_GDS) $(HANDOFF_DIR)/gds/omegna_acq.gds && \
	  echo "HANDOFF gds: $$((SECONDS - start)) s"

# LEF AND NETLISTS
	cd $(FLOW_ROOT) && start=$$SECONDS && \
	  HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$(HANDOFF_DIR)/lef/omegna_acq.lef \
	  HANDOFF_VERILOG=$(HANDOFF_DIR)/netlist/omegna_acq.v HANDOFF_VERILOG_PWR=$(HANDOFF_DIR)/netlist/omegna_acq_pwr.v \
	  $(HANDOFF_OPENROAD) flow/handoff_abstract.tcl > $(HANDOFF_DIR)/logs/abstract.log 2>&1; \
	  grep -q '^HANDOFF ABSTRACT DONE' $(HANDOFF_DIR)/logs/abstract.log || { tail -n 20 $(HANDOFF_DIR)/logs/abstract.log; exit 1; }; \
	  echo "HANDOFF lef and netlists: $$((SECONDS - start)) s"
	cd $(FLOW_ROOT) && grep -q '^MACRO omegna_acq$$' $(HANDOFF_DIR)/lef/omegna_acq.lef
	cd $(FLOW_ROOT) && grep -q '^module omegna_acq' $(HANDOFF_DIR)/netlist/omegna_acq.v
	cd $(FLOW_ROOT) && grep -q '^module omegna_acq' $(HANDOFF_DIR)/netlist/omegna_acq_pwr.v && \
	  grep -Eq '^ *inout VDD;' $(HANDOFF_DIR)/netlist/omegna_acq_pwr.v && \
	  ! grep -Eq '^ *inout VDD;' $(HANDOFF_DIR)/netlist/omegna_acq.v

# SPEF
	cd $(FLOW_ROOT) && start=$$SECONDS && \
	  HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF_DIR=$(HANDOFF_DIR)/spef \
	  $(HANDOFF_OPENROAD) flow/handoff_extract.tcl > $(HANDOFF_DIR)/logs/extract.log 2>&1; \
	  grep -q '^HANDOFF EXTRACT DONE' $(HANDOFF_DIR)/logs/extract.log || { tail -n 20 $(HANDOFF_DIR)/logs/extract.log; exit 1; }; \
	  echo "HANDOFF spef: $$((SECONDS - start)) s"
	cd $(FLOW_ROOT) && for corner in $(HANDOFF_CORNERS); do \
	  grep -q '^\*DESIGN "omegna_acq"' $(HANDOFF_DIR)/spef/omegna_acq_$$corner.spef || exit 1; \
	done

# LIBERTY
	cd $(FLOW_ROOT) && for corner in $(HANDOFF_CORNERS); do \
	  start=$$SECONDS; \
	  HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF_DIR)/spef/omegna_acq_$$corner.spef \
	    HANDOFF_LIB=$(HANDOFF_DIR)/lib/omegna_acq_$$corner.lib \
	    $(HANDOFF_OPENROAD) flow/handoff_liberty.tcl > $(HANDOFF_DIR)/logs/liberty_$$corner.log 2>&1; \
	  grep -q "^HANDOFF LIBERTY DONE $$corner" $(HANDOFF_DIR)/logs/liberty_$$corner.log || { tail -n 20 $(HANDOFF_DIR)/logs/liberty_$$corner.log; exit 1; }; \
	  grep -Eq '^ *cell *\( *"?omegna_acq"? *\)' $(HANDOFF_DIR)/lib/omegna_acq_$$corner.lib || exit 1; \
	  echo "HANDOFF liberty $$corner: $$((SECONDS - start)) s"; \
	done

# CONSTRAINTS
# Each mode's SDC is copied with the files it sources, under the same
# relative paths, so it reads as sign-off reads it from the copy's root.
	cd $(FLOW_ROOT) && for mode in $(HANDOFF_MODES); do \
	  for file in constraints/$$mode.sdc $$(sed -n 's/^source \(constraints\/[^ ]*\)$$/\1/p' constraints/$$mode.sdc); do \
	    test -s $$file || exit 1; \
	    cp $$file $(HANDOFF_DIR)/constraints/ || exit 1; \
	  done; \
	done
	cd $(FLOW_ROOT) && scripts/handoff_sdc_check.sh $(HANDOFF_DIR)

# PAD LIST
	cd $(FLOW_ROOT) && start=$$SECONDS && \
	  ODB=$(HANDOFF_ODB) PADS=$(HANDOFF_DIR)/doc/pads.rst \
	  $(HANDOFF_OPENROAD) scripts/pad_list.tcl > $(HANDOFF_DIR)/logs/pad_list.log 2>&1; \
	  grep -q '^PAD_LIST DONE' $(HANDOFF_DIR)/logs/pad_list.log || { tail -n 20 $(HANDOFF_DIR)/logs/pad_list.log; exit 1; }; \
	  grep '^PAD_LIST PASS' $(HANDOFF_DIR)/logs/pad_list.log; \
	  echo "HANDOFF pad list: $$((SECONDS - start)) s"

# SRAM CLOCK TABLE
	cd $(FLOW_ROOT) && cp $(SRAM_TABLE) $(HANDOFF_DIR)/doc/sram_clock_table.rst

# VIEWS
	cd $(FLOW_ROOT) && for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "HANDOFF FAIL: $(HANDOFF_DIR)/$$view is missing or empty"; exit 1; }; \
	done
	@echo "HANDOFF DONE: $(ECO_VARIANT) in $(HANDOFF_DIR)"
