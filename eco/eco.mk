# OUT_STALLS register change, made as an ECO on the release 1.1 routed database
# The frozen design's RTL and scripts stay as they are. The change's RTL and bench are a
# patch that is applied to a copy of the sources, and the layout is patched from the base
# build's database after its final timing repair.

ECO_BUILD := build/$(TOP)_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/out_stalls.patch
ECO_RTL := $(ECO_SRC)/rtl/tee_pkg.sv $(sort $(filter-out $(ECO_SRC)/rtl/tee_pkg.sv,$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(wildcard rtl/*.sv))))
ECO_COPIED := rtl tb model tests flow tools constraints design.json Makefile

# Instances of the modules that the patch changes
# Only their registers may take new logic, and the proof of the patched layout checks that
# nothing else changed.
ECO_SCOPE := u_axi,u_out_fifo

.PHONY: eco_sources eco_synth eco_patch eco eco_global eco_final eco_all eco_compare eco_compare_bad_input eco_own_checks eco_equiv eco_frozen_check eco_equiv_bad_input

# Patched copy of the sources
eco_sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(call stamp,eco_sources,$(ECO_PATCH) $(shell find $(ECO_COPIED) eco -type f -not -name "*.pyc" | sort))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) eco $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(abspath $(ECO_PATCH))
	sha256sum $(ECO_PATCH) > $@

# Synthesis of the patched RTL with the release's script
eco_synth: $(ECO_BUILD)/synth/synth.v

$(ECO_BUILD)/synth/synth.v: $(call stamp,eco_synth,$(ECO_SRC)/applied constraints/func.sdc tools/synth.tcl,NUM_ENGINES=$(NUM_ENGINES))
	mkdir -p $(ECO_BUILD)/logs
	TOP=$(TOP) NUM_ENGINES=$(NUM_ENGINES) THREADS=$(THREADS) OUT_DIR=$(abspath $(ECO_BUILD))/synth \
	  MACROS="$(MACROS)" RTL_FILES="$(abspath $(ECO_RTL))" SDC=$(FUNC_SDC) \
	  $(SYNTHESIZE) > $(ECO_BUILD)/logs/synth.log 2>&1

# Netlist patch against the released routed database
eco_patch: $(ECO_BUILD)/patch.tcl

$(ECO_BUILD)/patch.tcl: $(call stamp,eco_patch,$(ECO_BUILD)/synth/synth.v $(BUILD)/synth/synth.v $(BUILD)/touchup.odb $(BUILD)/touchup.def eco/derive_patch.py,ECO_SCOPE=$(ECO_SCOPE))
	mkdir -p $(ECO_BUILD)/reports
	python3 eco/derive_patch.py --scope $(ECO_SCOPE) --base $(BUILD)/synth/synth.v \
	  --changed $(ECO_BUILD)/synth/synth.v --routed $(BUILD)/touchup.v \
	  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --def $(BUILD)/touchup.def --tcl $@ --report $(ECO_BUILD)/reports/eco_patch.txt

# Layout patch, judged at global route
eco: $(ECO_BUILD)/touchup.odb

eco_global: $(ECO_BUILD)/eco_global.odb

$(ECO_BUILD)/eco_global.odb: $(call stamp,eco_layout,$(ECO_BUILD)/patch.tcl $(BUILD)/touchup.odb eco/layout.tcl tools/eco_hooks/eco_layout_options.tcl $(ROUTE_SETTINGS) constraints/func.sdc)
	cp $(BUILD)/engine_regions.txt $(ECO_BUILD)/
	BUILD_DIR=$(abspath $(ECO_BUILD)) ECO_BASE=$(BUILD_DIR) ECO_PATCH=$(abspath $(ECO_BUILD))/patch.tcl \
	  $(LAYOUT) -log $(ECO_BUILD)/logs/eco_layout.log eco/layout.tcl

# Detailed routing of the changed nets, saved in place of the final timing repair's database
$(ECO_BUILD)/touchup.odb: $(call stamp,eco_route,$(ECO_BUILD)/eco_global.odb eco/route.tcl tools/eco_hooks/eco_layout_options.tcl flow/extract.tcl $(ROUTE_SETTINGS) constraints/func.sdc)
	BUILD_DIR=$(abspath $(ECO_BUILD)) $(LAYOUT) -log $(ECO_BUILD)/logs/eco_route.log eco/route.tcl

# Make in the patched copy on the ECO's build folder
# The copy's Makefile builds the fill, GDS, views, clock report and own checks from the
# ECO's database, which it must not rebuild.
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(abspath $(ECO_BUILD)) THREADS=$(THREADS) \
  -o $(abspath $(ECO_BUILD))/touchup.odb

eco_final: eco eco_sources
	$(ECO_MAKE) final

eco_all: eco eco_sources
	$(ECO_MAKE) gds views route_picture clock_report

eco_own_checks: eco_sources
	$(ECO_MAKE) -k own_checks stalls_wrap FINAL_STAGE=final FINAL_DEF=$(abspath $(ECO_BUILD))/final.def \
	  FINAL_NETLIST=$(abspath $(ECO_BUILD))/final.v FINAL_SPEF=$(abspath $(ECO_BUILD))/views/$(TOP)_slow.spef

# Prove the patched layout's netlist equal to the patched RTL
# ECO_PROOF_STAGE=eco_global proves the netlist of the global route, before the routing stage.
# The proof has two steps with scan held off, as the release's has: the scan-swapped
# synthesis of the patched RTL (the copy's floorplan and scan stages, in their own folder)
# against the RTL, then the layout's netlist against it, register by register.
# eco/proof_netlists.py gives the layout's clock gates the new synthesis's names and ties
# the scan inputs of both to 0 (see its report).
ECO_PROOF_STAGE ?= final
ECO_PROOF := $(ECO_BUILD)/proof

eco_equiv: eco_sources
	$(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(abspath $(ECO_PROOF)) THREADS=$(THREADS) scan
	mkdir -p $(ECO_BUILD)/reports
	python3 eco/proof_netlists.py --golden $(ECO_PROOF)/scan.v --base $(BUILD)/synth/synth.v \
	  --candidate $(ECO_BUILD)/$(ECO_PROOF_STAGE).v --out-golden $(ECO_PROOF)/golden.v \
	  --out-candidate $(ECO_PROOF)/candidate.v --report $(ECO_BUILD)/reports/eco_proof_netlists.txt
	$(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(abspath $(ECO_PROOF)) THREADS=$(THREADS) equiv \
	  EQUIV_JOBS="rtl layout" EQUIV_HOLD_SCAN=1 EQUIV_STITCHED=$(abspath $(ECO_PROOF))/golden.v \
	  EQUIV_NETLIST=$(abspath $(ECO_PROOF))/candidate.v

# Compare the patched layout with the released one
eco_compare:
	python3 eco/compare.py $(BUILD)/final.def $(ECO_BUILD)/final.def \
	  --report $(ECO_BUILD)/reports/eco_compare.txt

# Show the comparison failing on a released cell moved by one site
eco_compare_bad_input:
	eco/compare_bad_input.sh $(BUILD)/final.def $(ECO_BUILD)/compare_bad_input

# The [frozen] exceptions of the ECO's sign-off name the cells that the patch removes
eco_frozen_check: $(ECO_BUILD)/patch.tcl
	python3 eco/frozen_except.py $(ECO_BUILD)/patch.tcl eco/wuppertal_tee_eco.toml --check

# Show the proof refusing bad netlists: two read-data inputs swapped, and one scan select
# tied high, which the preparation of the netlists must refuse before any proof
ECO_BAD := $(ECO_BUILD)/proof_bad
eco_equiv_bad_input: eco_sources
	rm -rf $(ECO_BAD)
	mkdir -p $(ECO_BAD)
	python3 eco/proof_bad_input.py swap $(ECO_BUILD)/$(ECO_PROOF_STAGE).v $(ECO_BAD)/swapped.v
	python3 eco/proof_bad_input.py scan $(ECO_BUILD)/$(ECO_PROOF_STAGE).v $(ECO_BAD)/scan_high.v
	! python3 eco/proof_netlists.py --golden $(ECO_PROOF)/scan.v --base $(BUILD)/synth/synth.v \
	  --candidate $(ECO_BAD)/scan_high.v --out-golden $(ECO_BAD)/scan_golden.v \
	  --out-candidate $(ECO_BAD)/scan_candidate.v --report $(ECO_BAD)/scan_high.txt
	python3 eco/proof_netlists.py --golden $(ECO_PROOF)/scan.v --base $(BUILD)/synth/synth.v \
	  --candidate $(ECO_BAD)/swapped.v --out-golden $(ECO_BAD)/golden.v \
	  --out-candidate $(ECO_BAD)/candidate.v --report $(ECO_BAD)/swapped.txt
	! $(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(abspath $(ECO_BAD)) THREADS=$(THREADS) equiv \
	  EQUIV_JOBS=layout EQUIV_HOLD_SCAN=1 EQUIV_STITCHED=$(abspath $(ECO_BAD))/golden.v \
	  EQUIV_NETLIST=$(abspath $(ECO_BAD))/candidate.v
	@echo "PASS the proof refuses both bad netlists"
