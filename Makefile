# wuppertal-tee build

TOP := wuppertal_tee
NUM_ENGINES ?= 9

BUILD := build/$(TOP)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

RTL := rtl/tee_pkg.sv $(sort $(filter-out rtl/tee_pkg.sv,$(wildcard rtl/*.sv)))
MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
FLOW_SETTINGS := flow/settings.tcl flow/common.tcl

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR = $(abspath $(BUILD))
export FUNC_SDC = $(abspath constraints/func.sdc)
export SHIFT_SDC = $(abspath constraints/shift.sdc)

include tools/tools.mk

.PHONY: all synth floorplan scan pdn place stitch picture check_floorplan clean

all: stitch picture check_floorplan

$(LOGS) $(REPORTS):
	mkdir -p $@

# Synthesis
synth: $(BUILD)/synth/synth.v

$(BUILD)/synth/synth.v: $(RTL) constraints/func.sdc tools/synth.tcl | $(LOGS)
	TOP=$(TOP) NUM_ENGINES=$(NUM_ENGINES) THREADS=$(THREADS) OUT_DIR=$(BUILD_DIR)/synth \
	  MACROS="$(MACROS)" RTL_FILES="$(abspath $(RTL))" SDC=$(FUNC_SDC) \
	  $(SYNTHESIZE) > $(LOGS)/synth.log 2>&1

# Floorplan, scan flops and power grid
floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.odb: $(BUILD)/synth/synth.v flow/floorplan.tcl $(FLOW_SETTINGS) | $(LOGS) $(REPORTS)
	$(LAYOUT) -log $(LOGS)/floorplan.log flow/floorplan.tcl

scan: $(BUILD)/scan.odb

$(BUILD)/scan.odb: $(BUILD)/floorplan.odb flow/scan_swap.tcl $(FLOW_SETTINGS)
	$(LAYOUT) -log $(LOGS)/scan.log flow/scan_swap.tcl

pdn: $(BUILD)/pdn.odb

$(BUILD)/pdn.odb: $(BUILD)/scan.odb flow/pdn.tcl $(FLOW_SETTINGS)
	$(LAYOUT) -log $(LOGS)/pdn.log flow/pdn.tcl

# Placement
place: $(BUILD)/place.odb

$(BUILD)/place.odb: $(BUILD)/pdn.odb flow/place.tcl flow/report.tcl $(FLOW_SETTINGS) constraints/func.sdc
	$(LAYOUT) -log $(LOGS)/place.log flow/place.tcl

# Scan chains
stitch: $(BUILD)/stitch.odb

$(BUILD)/stitch.odb: $(BUILD)/place.odb flow/stitch.tcl $(FLOW_SETTINGS)
	$(LAYOUT) -log $(LOGS)/stitch.log flow/stitch.tcl

# Layout picture
picture: $(BUILD)/stitch.png

$(BUILD)/stitch.png: $(BUILD)/stitch.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE=stitch $(OPEN_LAYOUT) -log $(LOGS)/picture.log flow/picture.tcl

# Floorplan and scan targets
check_floorplan: $(BUILD)/stitch.odb flow/check_floorplan.tcl
	STAGE=stitch $(OPEN_LAYOUT) -log $(LOGS)/check_floorplan.log flow/check_floorplan.tcl

clean:
	rm -rf $(BUILD)
