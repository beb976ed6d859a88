# Equivalence of the last netlist

EQUIV_NETLIST ?= $(BUILD)/final.v
EQUIV_THREADS ?= $(THREADS)
EQUIV_WALL_S ?= 900

# Prove the routed netlist against the RTL
# The reference is written from the RTL on every run and the synthesis stages guide
# the search, so the netlist must come from the synthesis in build/wuppertal_tee/synth.
equiv:
	@TOP=$(TOP) NUM_ENGINES=$(NUM_ENGINES) RTL_FILES="$(abspath $(RTL))" MACROS="$(MACROS)" \
	  NETLIST=$(abspath $(EQUIV_NETLIST)) STAGES=$(BUILD_DIR)/synth/stages EQUIV_DIR=$(BUILD_DIR)/equiv \
	  THREADS=$(EQUIV_THREADS) WALL_S=$(EQUIV_WALL_S) tools/equiv.sh
