.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include flow/eco.mk
include flow/metal.mk

.PHONY: clean
clean:
	rm -rf build/pnr build/synth build/views build/eco build/metal build/sources

# SIGN-OFF
# The checkout builds the frozen design, release 1.0 (make final). Release 1.1 is its functional ECO, and release
# 1.2 a metal-only ECO on release 1.1, each built in a patched copy (flow/eco.mk, flow/metal.mk). make ci and make
# signoff serve the newest release, 1.2: its layout is made in its copy, and sign-off runs here at the project's
# root with the release's configuration, so that the lock is compared too. Release 1.1's ci and signoff still run
# inside its own copy (make signoff-1.1).
comma := ,
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/albacore_iqc$(if $(filter eco,$(LAYOUT)),_eco,_1_2).toml
SIGNOFF_CORES ?= 8
OWN_CHECKS := scan-sim xcheck current-density layout-figures link-window gate-workload fit-checks views-readback

.PHONY: function early routed ci signoff signoff-1.1 release-1.1 release-1.2 metal-final sources
ifeq ($(LAYOUT),eco)
FUNCTION_START :=
ROUTED_START := final
else
FUNCTION_START := metal-copy
ROUTED_START := metal-final
endif

function: $(FUNCTION_START)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage \
	  --out build/signoff/function

# Release 1.0's placement, with its own configuration
early: place
	$(SIGNOFF) run signoff/albacore_iqc.toml -j $(SIGNOFF_CORES) --early $(PNR_DIR)/2_place.def --out build/signoff/early

# The routed layout's constraints, macros, supplies, wires and slack, and what it kept of its start; a miss fails
# unless signoff/pending lists it
routed: $(ROUTED_START)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) \
	  --only sdc,constrained,exceptions,placement,macros,grid,routing,slack,frozen --out build/signoff/routed

ifeq ($(LAYOUT),eco)
# The checks that every change must pass, in the order of their cost. The ECO has no placement of its own for the
# early check: the start's floorplan is checked instead.
CI_CHECKS := fit-checks function check-floorplan routed equiv

ci: $(CI_CHECKS)
	@echo "$(words $(CI_CHECKS)) passed, 0 failed"

# Every result from the RTL to GDS, the whole sign-off, the own checks and the worst paths; each runs even when
# one before it failed, and the target fails if any did
# SIGNOFF_ARGS=--record writes runs/signoff.csv again from this run
signoff: gds views congestion eco-picture
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS) worst-paths; do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status
else ifeq ($(LAYOUT),full)
metal-final: metal-copy
	$(METAL_MAKE) final

# Release 1.2: the checks that every change must pass, in the order of their cost. The layout checks that need no
# sign-off run, and the equivalence check, run in the copy.
ci: metal-copy
	$(METAL_MAKE) fit-checks
	$(MAKE) --no-print-directory function
	$(METAL_MAKE) check-floorplan
	$(MAKE) --no-print-directory routed
	$(METAL_MAKE) equiv
	@echo "5 passed, 0 failed"

# Release 1.2: every result from the RTL to GDS through both ECOs, the synthesized new RTL that equiv compares
# with, the mask comparison, the whole sign-off from here, and in the copy the own checks and the worst paths with
# this run's parasitics and drop. Each runs even
# when one before it failed, and the target fails if any did. SIGNOFF_ARGS=--record writes runs/signoff.csv again.
COPY_SIGNOFF := SIGNOFF_OUT=../../signoff/albacore_iqc SIGNOFF_IR=../../signoff/albacore_iqc/ir

signoff: metal-copy
	$(METAL_MAKE) synth gds views masks eco-picture
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS) worst-paths; do \
	  $(METAL_MAKE) --no-print-directory $$check $(COPY_SIGNOFF) || status=1; \
	done; \
	exit $$status

# Each release's layout, GDS and views without sign-off, and release 1.1 signed off in its copy as at its release
release-1.1: eco-copy
	$(ECO_MAKE) final gds views

release-1.2: metal-copy
	$(METAL_MAKE) final gds views

signoff-1.1: eco-copy
	$(ECO_MAKE) signoff

# RELEASE SOURCES
# The RTL, testbench and file list of each release: release 1.0 is the checkout's, and each later release adds
# its patches from eco/ to it
SOURCES_DIR := build/sources
SOURCE_FILES := design.json rtl tb

sources:
	rm -rf $(SOURCES_DIR)
	mkdir -p $(SOURCES_DIR)/release_1_0
	cp -r $(SOURCE_FILES) $(SOURCES_DIR)/release_1_0
	cp -r $(SOURCES_DIR)/release_1_0 $(SOURCES_DIR)/release_1_1
	for patch in $(PATCHES_1_1); do patch -s -p1 -d $(SOURCES_DIR)/release_1_1 -i $(CURDIR)/$$patch || exit 1; done
	cp -r $(SOURCES_DIR)/release_1_0 $(SOURCES_DIR)/release_1_2
	for patch in $(PATCHES_1_2); do patch -s -p1 -d $(SOURCES_DIR)/release_1_2 -i $(CURDIR)/$$patch || exit 1; done
	@echo "release sources in $(SOURCES_DIR): release_1_0 release_1_1 release_1_2"
endif

# OWN CHECKS
# What sign-off does not measure: scan shift, the four-state reset, current density, clock figures, the
# gate-level workload and the fit engine's schedule checks. LAYOUT_DEF may name the placed layout too.
CHECK_DIR ?= build/checks
LAYOUT_DEF ?= $(PNR_DIR)/final.def
SCAN_CHAINS ?= $(dir $(LAYOUT_DEF))scan_chains.txt
LAYOUT_SPEF ?= $(if $(filter %/final.def,$(LAYOUT_DEF)),$(wildcard $(dir $(LAYOUT_DEF))5_final_slow.spef))
SIGNOFF_IR ?= build/signoff/albacore_iqc/ir
XCHECK_NETLIST ?= $(SYNTH_DIR)/albacore_iqc.v

.PHONY: scan-sim xcheck current-density layout-figures link-window gate-workload fit-checks
scan-sim: $(LAYOUT_DEF)
	$(PYTHON) scripts/scan_shift_sim.py --def $(LAYOUT_DEF) --chains $(SCAN_CHAINS) --simulator '$(SIM_FOUR_STATE)' \
	  --work $(CHECK_DIR)/scan_sim

xcheck: $(XCHECK_NETLIST)
	$(PYTHON) scripts/xcheck_sim.py --simulator '$(SIM_FOUR_STATE)' --netlist $< --work $(CHECK_DIR)/xcheck

current-density:
	$(PYTHON) scripts/current_density.py --ir $(SIGNOFF_IR) --def $(LAYOUT_DEF)

layout-figures: $(LAYOUT_DEF)
	$(PYTHON) scripts/layout_figures.py --def $(LAYOUT_DEF) $(if $(LAYOUT_SPEF),--spef $(LAYOUT_SPEF)) \
	  $(if $(filter eco metal,$(LAYOUT)),--floorplan-def $(ECO_START_PNR)/1_floorplan.def) \
	  --work $(CHECK_DIR)/layout_figures

# The dc_ outputs' window from the clk pin with the full insertion delay (design review R8)
link-window: $(PNR_DIR)/final.def
	$(PYTHON) scripts/check_link_window.py $(PNR_DIR)/reports/5_final_link_outputs.rpt

gate-workload: $(LAYOUT_DEF)
	$(PYTHON) scripts/gate_workload.py --def $(LAYOUT_DEF) --simulator '$(SIM_FOUR_STATE)' \
	  --work $(CHECK_DIR)/gate_workload

# The schedule checks are bound into the fit engine beside the RTL bench, because sign-off holds the bench to the
# design's ports. FIT_FORCE=NAME puts one forced fault into every run, and the target must then fail.
fit-checks:
	$(PYTHON) scripts/fit_checks.py --simulator '$(SIM_FOUR_STATE)' --work $(CHECK_DIR)/fit_checks \
	  $(if $(FIT_FORCE),--force $(FIT_FORCE))

# WORST PATHS
# Worst setup and hold paths by class, on the routed layout with a whole sign-off run's parasitics. It has no
# prerequisite, so that make never rebuilds a layout that the parasitics do not belong to.
SIGNOFF_OUT ?= build/signoff/albacore_iqc

.PHONY: worst-paths
worst-paths:
	$(PYTHON) scripts/worst_paths.py --def $(PNR_DIR)/final.def --parasitics $(SIGNOFF_OUT)/parasitics \
	  --work $(CHECK_DIR)/worst_paths
