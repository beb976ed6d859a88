# Equivalence of the last netlist

EQUIV_STITCHED ?= $(BUILD)/stitch.v
EQUIV_NETLIST ?= $(BUILD)/final.v
EQUIV_THREADS ?= $(THREADS)
EQUIV_JOBS ?= rtl layout
EQUIV_WALL_S ?= 900
# 1 holds scan off in the second job too, for an ECO's proof against a scan-swapped synthesis
EQUIV_HOLD_SCAN ?= 0

# Prove the stitched netlist against the RTL, and the last netlist against the stitched one
# The reference is written from the RTL on every run and the synthesis stages guide the
# search, so the stitched netlist must come from the synthesis in build/wuppertal_tee/synth.
# EQUIV_JOBS=rtl runs the first job alone, which needs only the stitched design.
equiv:
	@TOP=$(TOP) NUM_ENGINES=$(NUM_ENGINES) RTL_FILES="$(abspath $(RTL))" MACROS="$(MACROS)" \
	  STITCHED=$(abspath $(EQUIV_STITCHED)) NETLIST=$(abspath $(EQUIV_NETLIST)) STAGES=$(BUILD_DIR)/synth/stages EQUIV_DIR=$(BUILD_DIR)/equiv EQUIV_JOBS="$(EQUIV_JOBS)" \
	  THREADS=$(EQUIV_THREADS) WALL_S=$(EQUIV_WALL_S) HOLD_SCAN=$(EQUIV_HOLD_SCAN) tools/equiv.sh
