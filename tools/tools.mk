# TOOL COMMANDS
# Each area keeps its tool command lines in a file of its own here.
include $(wildcard tools/sim.mk tools/synth.mk tools/pnr.mk tools/equiv.mk)
