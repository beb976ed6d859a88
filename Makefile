# wuppertal-tee build

TOP := wuppertal_tee
NUM_ENGINES ?= 9

BUILD := build/$(TOP)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

RTL := rtl/tee_pkg.sv $(sort $(filter-out rtl/tee_pkg.sv,$(wildcard rtl/*.sv)))
MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
FLOW_SETTINGS := flow/settings.tcl flow/common.tcl $(wildcard tools/hooks/*.tcl)

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR = $(abspath $(BUILD))
export FUNC_SDC = $(abspath constraints/func.sdc)
export SHIFT_SDC = $(abspath constraints/shift.sdc)

include tools/tools.mk

# Routed timing reads OpenROAD's extraction, which is sign-off's
export EXTRACTOR = $(OPEN_LAYOUT)

# Content stamps
# Every stage depends on a stamp that holds the sha256 of its inputs. The stamp is
# rewritten only when a hash changes, so a touched but unchanged file rebuilds nothing.
# $(call stamp,NAME,INPUTS,SETTINGS) defines the rule of the stamp and gives its path,
# where SETTINGS are make variables that the stamp holds as text.
STAMPS := $(BUILD)/stamps

define stamp_rule
.PRECIOUS: $(STAMPS)/$(1).sha256
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new$(if $(3), && echo '$(3)' >> $$@.new)
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Inputs of $$(basename $$(@F)) changed"; fi
endef

stamp = $(eval $(call stamp_rule,$(1),$(2),$(3)))$(STAMPS)/$(1).sha256

.PHONY: FORCE

# GDS merge in KLayout
GDS_MERGE = klayout -zz -r

VIEWS := $(BUILD)/views
ROUTE_SETTINGS := $(FLOW_SETTINGS) flow/corners.tcl
CORNER_SPEFS := $(VIEWS)/$(TOP)_slow.spef $(VIEWS)/$(TOP)_fast.spef
HANDOFF := $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef $(CORNER_SPEFS) \
  $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc

.PHONY: all synth floorplan scan pdn place stitch picture check_floorplan \
  trunk cts route eco touchup final gds views clock_report clock_report_cts route_picture handoff handoff_check \
  release_picture pin_table trunk_wire clean

all: stitch picture check_floorplan gds views route_picture clock_report

$(LOGS) $(REPORTS):
	mkdir -p $@

# Synthesis
synth: $(BUILD)/synth/synth.v

$(BUILD)/synth/synth.v: $(call stamp,synth,$(RTL) constraints/func.sdc tools/synth.tcl,NUM_ENGINES=$(NUM_ENGINES)) | $(LOGS)
	TOP=$(TOP) NUM_ENGINES=$(NUM_ENGINES) THREADS=$(THREADS) OUT_DIR=$(BUILD_DIR)/synth \
	  MACROS="$(MACROS)" RTL_FILES="$(abspath $(RTL))" SDC=$(FUNC_SDC) \
	  $(SYNTHESIZE) > $(LOGS)/synth.log 2>&1

# Floorplan, scan flops and power grid
floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.odb: $(call stamp,floorplan,$(BUILD)/synth/synth.v flow/floorplan.tcl $(FLOW_SETTINGS)) | $(LOGS) $(REPORTS)
	$(LAYOUT) -log $(LOGS)/floorplan.log flow/floorplan.tcl

scan: $(BUILD)/scan.odb

$(BUILD)/scan.odb: $(call stamp,scan,$(BUILD)/floorplan.odb flow/scan_swap.tcl $(FLOW_SETTINGS))
	$(LAYOUT) -log $(LOGS)/scan.log flow/scan_swap.tcl

pdn: $(BUILD)/pdn.odb

$(BUILD)/pdn.odb: $(call stamp,pdn,$(BUILD)/scan.odb flow/pdn.tcl $(FLOW_SETTINGS))
	$(LAYOUT) -log $(LOGS)/pdn.log flow/pdn.tcl

# Placement
place: $(BUILD)/place.odb

$(BUILD)/place.odb: $(call stamp,place,$(BUILD)/pdn.odb flow/place.tcl flow/report.tcl $(FLOW_SETTINGS) constraints/func.sdc)
	$(LAYOUT) -log $(LOGS)/place.log flow/place.tcl

# Scan chains
stitch: $(BUILD)/stitch.odb

$(BUILD)/stitch.odb: $(call stamp,stitch,$(BUILD)/place.odb flow/stitch.tcl $(FLOW_SETTINGS))
	$(LAYOUT) -log $(LOGS)/stitch.log flow/stitch.tcl

# Layout picture
picture: $(BUILD)/stitch.png

$(BUILD)/stitch.png: $(call stamp,picture,$(BUILD)/stitch.odb flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen STAGE=stitch $(OPEN_LAYOUT) -log $(LOGS)/picture.log flow/picture.tcl

# Floorplan and scan targets
check_floorplan: $(BUILD)/stitch.odb flow/check_floorplan.tcl
	STAGE=stitch $(OPEN_LAYOUT) -log $(LOGS)/check_floorplan.log flow/check_floorplan.tcl

# Clock trunk and trees
trunk: $(BUILD)/trunk.odb

$(BUILD)/trunk.odb: $(call stamp,trunk,$(BUILD)/stitch.odb flow/trunk.tcl $(FLOW_SETTINGS))
	$(LAYOUT) -log $(LOGS)/trunk.log flow/trunk.tcl

cts: $(BUILD)/cts.odb

$(BUILD)/cts.odb: $(call stamp,cts,$(BUILD)/trunk.odb flow/cts.tcl flow/clock_trim.tcl flow/extract.tcl $(ROUTE_SETTINGS) constraints/func.sdc)
	$(LAYOUT) -log $(LOGS)/cts.log flow/cts.tcl

# Routing
route: $(BUILD)/route.odb

$(BUILD)/cts_clock_slow.spef $(BUILD)/cts_clock_fast.spef: $(BUILD)/cts.odb ;

$(BUILD)/route.odb: $(call stamp,route,$(BUILD)/cts.odb $(BUILD)/cts_clock_slow.spef $(BUILD)/cts_clock_fast.spef flow/route.tcl flow/extract.tcl $(ROUTE_SETTINGS) constraints/func.sdc)
	$(LAYOUT) -log $(LOGS)/route.log flow/route.tcl

# Repair on the routed wires
eco: $(BUILD)/eco.odb

$(BUILD)/route_slow.spef $(BUILD)/route_fast.spef: $(BUILD)/route.odb ;

$(BUILD)/eco.odb: $(call stamp,eco,$(BUILD)/route.odb $(BUILD)/route_slow.spef $(BUILD)/route_fast.spef flow/eco.tcl flow/clock_trim.tcl flow/extract.tcl $(ROUTE_SETTINGS) constraints/func.sdc)
	$(LAYOUT) -log $(LOGS)/eco.log flow/eco.tcl

# Final timing repair on the routed repair's extraction
touchup: $(BUILD)/touchup.odb

$(BUILD)/eco_slow.spef $(BUILD)/eco_fast.spef: $(BUILD)/eco.odb ;

$(BUILD)/touchup.odb: $(call stamp,touchup,$(BUILD)/eco.odb $(BUILD)/eco_slow.spef $(BUILD)/eco_fast.spef flow/touchup.tcl flow/clock_trim.tcl flow/extract.tcl $(ROUTE_SETTINGS) constraints/func.sdc)
	$(LAYOUT) -log $(LOGS)/touchup.log flow/touchup.tcl

# Fill, final database and GDS
final: $(BUILD)/final.odb

$(BUILD)/final.odb: $(call stamp,final,$(BUILD)/touchup.odb flow/final.tcl $(FLOW_SETTINGS))
	$(LAYOUT) -log $(LOGS)/final.log flow/final.tcl

gds: $(BUILD)/final.gds

$(BUILD)/final.gds: $(call stamp,gds,$(BUILD)/final.odb flow/gds.py)
	GDS_INPUTS=$(BUILD_DIR)/final_gds.txt $(GDS_MERGE) flow/gds.py > $(LOGS)/gds.log 2>&1

# Hand-off views
# Each view is written in a session of its own, and each corner's Liberty too.
views: $(HANDOFF)

$(VIEWS)/$(TOP).lef: $(call stamp,views_abstract,$(BUILD)/final.odb flow/views.tcl)
	VIEW=abstract $(LAYOUT) -log $(LOGS)/views_abstract.log flow/views.tcl

$(VIEWS)/$(TOP).v: $(call stamp,views_netlist,$(BUILD)/final.odb flow/views.tcl)
	VIEW=netlist $(LAYOUT) -log $(LOGS)/views_netlist.log flow/views.tcl

$(VIEWS)/$(TOP).spef: $(call stamp,views_parasitics,$(BUILD)/final.odb flow/extract.tcl)
	mkdir -p $(VIEWS)
	EXTRACT_DEF=$(BUILD_DIR)/final.def EXTRACT_SPEF=$(abspath $@) $(OPEN_LAYOUT) -log $(LOGS)/views_parasitics.log flow/extract.tcl

# The extraction writes a copy for each corner with sign-off's capacitance unit
$(CORNER_SPEFS): $(VIEWS)/$(TOP).spef
	@test -s $@ || { echo "$@ was not written with $<"; exit 1; }

$(VIEWS)/$(TOP)_%.lib: $(call stamp,views_liberty_%,$(VIEWS)/$(TOP)_%.spef flow/views.tcl constraints/func.sdc)
	VIEW=liberty CORNER=$* $(LAYOUT) -log $(LOGS)/views_liberty_$*.log flow/views.tcl

$(VIEWS)/$(TOP)_%.sdc: $(call stamp,views_constraints_%,$(BUILD)/final.odb flow/views.tcl constraints/%.sdc)
	VIEW=constraints MODE=$* $(LAYOUT) -log $(LOGS)/views_constraints_$*.log flow/views.tcl

# Clock report
clock_report: $(CORNER_SPEFS) flow/clock_report.tcl
	STAGE=final $(OPEN_LAYOUT) -log $(LOGS)/clock_report.log flow/clock_report.tcl

# The clock stage's report reads the extraction of the clock network routed at that stage
clock_report_cts: $(BUILD)/cts.odb flow/clock_report.tcl
	STAGE=cts CLOCK_SPEF=$(BUILD_DIR)/cts_clock.spef CLOCK_REPORT=$(REPORTS)/clock_report_cts.txt \
	  $(OPEN_LAYOUT) -log $(LOGS)/clock_report_cts.log flow/clock_report.tcl

# Routed picture
route_picture: $(BUILD)/final.png

$(BUILD)/final.png: $(call stamp,route_picture,$(BUILD)/final.odb flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen STAGE=final $(OPEN_LAYOUT) -log $(LOGS)/route_picture.log flow/picture.tcl

# Hand-off
# The views, the GDS and the clock report, listed with the size and sha256 of each file
HANDOFF_FILES := $(HANDOFF) $(VIEWS)/$(TOP)_power.v $(BUILD)/final.gds $(REPORTS)/clock_report.txt

# The clock report is handed off with its verdict, so a missed clock target does not stop
# the listing; the report file itself must exist.
handoff: views gds
	-@$(MAKE) --no-print-directory clock_report
	@flow/handoff_list.sh $(BUILD)/handoff.txt $(HANDOFF_FILES)

# Read-back of the hand-off views
# Each view is read in a fresh session as the chip reads it. Each corner's model is held to
# the routed timing of that corner within the tolerance (ns).
TIMER = sta -threads $(THREADS) -no_splash -exit
TIMING_TOLERANCE = 0.02

handoff_check: $(HANDOFF)
	@TOP=$(TOP) RTL_FILES="$(RTL)" OPEN_LAYOUT="$(OPEN_LAYOUT)" TIMER="$(TIMER)" \
	  TIMING_TOLERANCE=$(TIMING_TOLERANCE) tests/handoff/check_views.sh

# Release picture
# The routed layout with its macros, engine regions and clock trunk, for the README
RELEASE_PICTURE := doc/images/layout.png
PICTURE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

release_picture: $(BUILD)/release.png
	cp $< $(RELEASE_PICTURE)

# The final stage writes the DEF beside its database, and the floorplan the engine regions.
$(BUILD)/release.png: $(call stamp,release_picture,$(BUILD)/final.odb flow/release_picture.py)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final.def PICTURE_LEFS="$(PICTURE_LEFS)" \
	  PICTURE_REGIONS=$(BUILD)/engine_regions.txt PICTURE_PNG=$(abspath $@) \
	  klayout -zz -r flow/release_picture.py > $(LOGS)/release_picture.log 2>&1

# Trunk wire delay
# Buffer chains on a scratch block of the die's size, routed, extracted and timed at the
# slow corner. It reads no database of the design and is not part of all.
trunk_wire: $(REPORTS)/trunk_wire.txt

$(REPORTS)/trunk_wire.txt: $(call stamp,trunk_wire,flow/trunk_wire.tcl flow/extract.tcl $(ROUTE_SETTINGS)) | $(LOGS) $(REPORTS)
	$(LAYOUT) -log $(LOGS)/trunk_wire.log flow/trunk_wire.tcl

# Pin tables of the integration notes, from the abstract
pin_table: $(VIEWS)/$(TOP).lef flow/pin_table.tcl
	PIN_DOCUMENT=$(abspath doc/integration.rst) $(OPEN_LAYOUT) -log $(LOGS)/pin_table.log flow/pin_table.tcl

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Own checks
# Each reads the netlist and DEF of FINAL_STAGE, so the routed design is checked with
# FINAL_STAGE set to its stage name.

FINAL_STAGE ?= stitch
FINAL_DEF ?= $(BUILD)/$(FINAL_STAGE).def
FINAL_NETLIST ?= $(BUILD)/$(FINAL_STAGE).v
FINAL_SPEF ?=
OWN := $(BUILD)/own
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(macro).v) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

# Time limit of each bench run on the RTL in seconds. The longest run takes about 4 s.
ASSERTION_RUN_SECONDS ?= 120

include tools/own_checks.mk

export FINAL_DEF FINAL_NETLIST FINAL_SPEF KIT_MODELS
export OWN_DIR = $(abspath $(OWN))

.PHONY: own_checks scan_shift xcheck gated_share idle_power gate_probe rtl_assertions stalls_wrap

own_checks: scan_shift xcheck gated_share idle_power gate_probe rtl_assertions stalls_wrap

scan_shift:
	@SCAN_SIM="$(SCAN_SIM)" OWN_LAYOUT="$(OWN_LAYOUT)" tests/scan/scan_shift.sh

xcheck:
	@XCHECK_SIM="$(XCHECK_SIM)" tests/xcheck/xcheck.sh

gate_probe:
	@GATE_PROBE_SIM="$(GATE_PROBE_SIM)" tests/gates/gate_probe.sh

# The stall counter's wrap at 2^32, on the RTL with the counter preset
stalls_wrap:
	@STALLS_WRAP_SIM="$(STALLS_WRAP_SIM)" bash tests/stalls/stalls_wrap.sh

rtl_assertions:
	@ASSERTION_BUILD="$(ASSERTION_BUILD)" ASSERTION_SIM="$(ASSERTION_SIM)" ASSERTION_FAILURE="$(ASSERTION_FAILURE)" \
	  ASSERTION_RUN_SECONDS=$(ASSERTION_RUN_SECONDS) tests/assertions/rtl_assertions.sh

gated_share:
	@mkdir -p $(OWN)
	@echo "Counting gated flops in $(FINAL_DEF)"
	@SHARE_DEF=$(FINAL_DEF) SHARE_REPORT=$(OWN_DIR)/gated_share.txt $(OWN_LAYOUT) flow/gated_share.tcl \
	  > $(OWN)/gated_share.log 2>&1; status=$$?; \
	  grep -E "^(Sequential|Report)" $(OWN)/gated_share.log; \
	  grep -E "^(PASS|FAIL) gated" $(OWN)/gated_share.log \
	  || echo "FAIL gated flop share: the count did not finish (see $(OWN)/gated_share.log)"; \
	  [ $$status -eq 0 ] && grep -q "^PASS gated" $(OWN)/gated_share.log

idle_power:
	@WORKLOAD_SIM="$(WORKLOAD_SIM)" WORKLOAD_ACTIVITY="$(WORKLOAD_ACTIVITY)" IDLE_ACTIVITY="$(IDLE_ACTIVITY)" \
	  OWN_LAYOUT="$(OWN_LAYOUT)" tests/power/idle_power.sh

# Routed flow gate
# Fails on overflow, router and antenna violations, unconstrained endpoints, constraints
# that match nothing, and negative slack of either mode at either corner that
# signoff/pending does not list. The flow times and repairs the functional mode alone, so
# the gate times the shift mode on the final database first, and lists the endpoints that
# the timer calls unconstrained there. Both reports are deleted before each run, so a run
# that fails leaves the gate without its figures, and the gate fails.
.PHONY: check_flow shift_report endpoint_report check_flow_bad_input equiv signoff

check_flow:
	-@$(MAKE) --no-print-directory shift_report endpoint_report
	python3 flow/check_flow.py $(BUILD) signoff/pending

# Endpoints of the final database that the timer lists as unconstrained, each judged
endpoint_report: | $(REPORTS)
	@rm -f $(REPORTS)/final_endpoints.txt
	@echo "Listing the unconstrained endpoints of the final database"
	@ENDPOINT_REPORT=$(abspath $(REPORTS))/final_endpoints.txt \
	  $(LAYOUT) -log $(LOGS)/endpoints.log flow/endpoints.tcl > /dev/null
	@cat $(REPORTS)/final_endpoints.txt

# Shift timing of the final database, one session for each corner
SHIFT_CORNERS := slow fast

shift_report: | $(LOGS) $(REPORTS)
	@rm -f $(SHIFT_CORNERS:%=$(REPORTS)/shift_%.txt)
	@status=0; for corner in $(SHIFT_CORNERS); do \
	  echo "Timing the shift mode at the $$corner corner"; \
	  CORNER=$$corner SHIFT_REPORT=$(abspath $(REPORTS))/shift_$$corner.txt \
	    $(LAYOUT) -log $(LOGS)/shift_$$corner.log flow/report_shift.tcl > /dev/null || status=1; \
	  cat $(REPORTS)/shift_$$corner.txt 2> /dev/null || echo "No shift report at the $$corner corner (see $(LOGS)/shift_$$corner.log)"; \
	done; exit $$status

# Show the gate failing on bad shift constraints
# The final database is timed with the constraint files of tests/cases in a folder of its
# own, whose logs the gate of the build never reads. The gate must fail on the unknown port,
# the empty list and the unknown clock of the first file. It must fail on the negative setup
# and hold slack of the second at both corners against an empty pending list, and pass with
# the case's own list of those four misses.
BAD_INPUT := $(BUILD)/check_flow_bad_input
BAD_INPUT_SDC := $(abspath tests/cases)

check_flow_bad_input:
	@rm -rf $(BAD_INPUT)
	@mkdir -p $(BAD_INPUT)/unmatched/logs $(BAD_INPUT)/negative/logs
	@touch $(BAD_INPUT)/empty_pending
	@echo "Timing the shift mode at the slow corner with shift_unmatched.sdc"
	@CORNER=slow SHIFT_SDC=$(BAD_INPUT_SDC)/shift_unmatched.sdc \
	  SHIFT_REPORT=$(abspath $(BAD_INPUT))/unmatched/reports/shift_slow.txt \
	  $(LAYOUT) -log $(BAD_INPUT)/unmatched/logs/shift_slow.log flow/report_shift.tcl > /dev/null
	@for corner in $(SHIFT_CORNERS); do \
	  echo "Timing the shift mode at the $$corner corner with shift_negative.sdc"; \
	  CORNER=$$corner SHIFT_SDC=$(BAD_INPUT_SDC)/shift_negative.sdc \
	    SHIFT_REPORT=$(abspath $(BAD_INPUT))/negative/reports/shift_$$corner.txt \
	    $(LAYOUT) -log $(BAD_INPUT)/negative/logs/shift_$$corner.log flow/report_shift.tcl > /dev/null || exit 1; \
	done
	@echo "Listing the unconstrained endpoints with func_false_reset.sdc"
	@mkdir -p $(BAD_INPUT)/endpoints/logs
	@FUNC_SDC=$(BAD_INPUT_SDC)/func_false_reset.sdc \
	  ENDPOINT_REPORT=$(abspath $(BAD_INPUT))/endpoints/reports/final_endpoints.txt \
	  $(LAYOUT) -log $(BAD_INPUT)/endpoints/logs/endpoints.log flow/endpoints.tcl > /dev/null
	@python3 flow/check_flow.py $(BAD_INPUT)/endpoints signoff/pending --only endpoints \
	  > $(BAD_INPUT)/endpoints.txt; echo "exit $$?" >> $(BAD_INPUT)/endpoints.txt
	@python3 flow/check_flow.py $(BAD_INPUT)/unmatched signoff/pending --only constraints \
	  > $(BAD_INPUT)/unmatched.txt; echo "exit $$?" >> $(BAD_INPUT)/unmatched.txt
	@python3 flow/check_flow.py $(BAD_INPUT)/negative $(BAD_INPUT)/empty_pending --only shift \
	  > $(BAD_INPUT)/negative.txt; echo "exit $$?" >> $(BAD_INPUT)/negative.txt
	@python3 flow/check_flow.py $(BAD_INPUT)/negative tests/cases/shift_pending --only shift \
	  > $(BAD_INPUT)/listed.txt; echo "exit $$?" >> $(BAD_INPUT)/listed.txt
	@cat $(BAD_INPUT)/endpoints.txt $(BAD_INPUT)/unmatched.txt $(BAD_INPUT)/negative.txt $(BAD_INPUT)/listed.txt
	@missed=0; \
	  for expected in \
	    "endpoints.txt:^FAIL unconstrained endpoint u_axi.u_core_up.meta" \
	    "endpoints.txt:^exit 1$$" \
	    "unmatched.txt:^FAIL shift_slow.log: .*'scan_enable'" \
	    "unmatched.txt:^FAIL shift_slow.log: .*set_false_path" \
	    "unmatched.txt:^FAIL shift_slow.log: .*'scan_clk'" \
	    "unmatched.txt:^exit 1$$" \
	    "negative.txt:^FAIL shift setup slack at slow is -.*setup/shift/slow_1p08V_125C is not pending" \
	    "negative.txt:^FAIL shift setup slack at fast is -.*setup/shift/fast_1p32V_m40C is not pending" \
	    "negative.txt:^FAIL shift hold slack at slow is -.*hold/shift/slow_1p08V_125C is not pending" \
	    "negative.txt:^FAIL shift hold slack at fast is -.*hold/shift/fast_1p32V_m40C is not pending" \
	    "negative.txt:^exit 1$$" \
	    "listed.txt:^PASS routed flow" \
	    "listed.txt:^exit 0$$"; do \
	    file=$${expected%%:*}; pattern=$${expected#*:}; \
	    if grep -q "$$pattern" $(BAD_INPUT)/$$file; then echo "seen in $$file: $$pattern"; \
	    else echo "MISSING in $$file: $$pattern"; missed=$$((missed + 1)); fi; \
	  done; \
	  if [ $$missed -eq 0 ]; then echo "PASS the gate fails on every bad input"; \
	  else echo "FAIL the gate let $$missed expected results go by"; exit 1; fi

include tools/equiv.mk

# Sign-off
# The sign-off command judges the routed design, and the own checks and the clock report
# cover the targets that it does not measure.
signoff:
	$(MAKE) -k all; built=$$?; \
	  signoff run signoff/wuppertal_tee.toml; judged=$$?; \
	  $(MAKE) -k own_checks FINAL_STAGE=final FINAL_DEF=$(BUILD)/final.def FINAL_NETLIST=$(BUILD)/final.v \
	    FINAL_SPEF=$(abspath $(VIEWS))/$(TOP)_slow.spef; own=$$?; \
	  $(MAKE) equiv; proved=$$?; \
	  echo "make signoff: flow $$built, sign-off $$judged, own checks $$own, equivalence $$proved"; \
	  [ $$built -eq 0 ] && [ $$judged -eq 0 ] && [ $$own -eq 0 ] && [ $$proved -eq 0 ]
