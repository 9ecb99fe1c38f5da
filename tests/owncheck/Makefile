# FAILURE DEMONSTRATIONS
# Each target feeds a deliberately bad input to one of the project's own
# checks and passes only when that check fails on it.
.PHONY: all xprop-bug layout-demos gating-late gate-held-open

all: xprop-bug layout-demos gating-late gate-held-open

xprop-bug:
	./xprop_bug.sh

layout-demos:
	./layout_demos.sh

# A gate that passes the first edge of each opening late must fail the
# comparison with the gates held open.
gating-late:
	cd ../.. && ! GATED_REPLACE=clock_gate.sv:tests/power/clock_gate_late.sv \
	  scripts/gating_compare.sh --out build/owncheck/gating_late > build/owncheck/gating_late.log 2>&1
	grep -q "^GATING COMPARE FAIL" ../../build/owncheck/gating_late.log
	grep "^FAIL" ../../build/owncheck/gating_late.log

# The mutant that holds the verification gate open changes no output, and the
# gate activity bounds must catch it.
HELD = $(abspath ../../build/owncheck/gate_held_open)
gate-held-open:
	mkdir -p $(HELD)
	cp ../../rtl/verify_seq.sv $(HELD)/verify_seq.sv
	patch -s $(HELD)/verify_seq.sv < ../power/verify_gate_open.patch
	cd ../.. && ! REPLACE=verify_seq.sv:$(HELD)/verify_seq.sv \
	  scripts/power_window.sh --out $(HELD) > $(HELD)/check.log 2>&1
	grep "^POWER WINDOW FAIL: gate u_verify_seq.u_verify_gate passes 100.00%" $(HELD)/check.log
