# FAILURE DEMONSTRATIONS
# Each target feeds a deliberately bad input to one of the project's own
# checks and passes only when that check fails on it.
.PHONY: all xprop-bug layout-demos

all: xprop-bug layout-demos

xprop-bug:
	./xprop_bug.sh

layout-demos:
	./layout_demos.sh
