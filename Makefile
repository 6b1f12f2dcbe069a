.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include flow/releases.mk
include flow/power.mk
include flow/grid_current.mk
include flow/derivative.mk
include flow/grade_140.mk
include flow/grade_140b.mk

.PHONY: clean
clean:
	rm -rf build/pnr build/synth build/views build/sources

# SIGN-OFF
# The mainline builds the two-instance block in release 2.0's outline from the mainline RTL (release 3.0's), which
# must keep release 1.2's ports, pins and outline. Its configuration checks that in [frozen] against release 1.2's
# final DEF (flow/releases.mk). Release 2.0 itself is built from its commit (make release-2.0).
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/albacore_iqc.toml
SIGNOFF_CORES ?= 8
SIGNOFF_RUN = $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D release_1_2_def=$(RELEASE_1_2_DEF)
OWN_CHECKS := scan-sim xcheck current-density layout-figures reset-paths gate-workload fit-checks views-readback \
  port-compare

.PHONY: function early routed ci signoff sources
function:
	$(SIGNOFF_RUN) --only lock,design,bench,mutants,coverage --out build/signoff/function

early: place
	$(SIGNOFF_RUN) --early $(PNR_DIR)/2_place.def --out build/signoff/early

# The routed layout's constraints, macros, supplies, wires and slack; a miss fails unless signoff/pending lists it.
# The frozen check is left to make signoff, because it needs release 1.2's rebuilt DEF.
routed: final
	$(SIGNOFF_RUN) --only sdc,constrained,exceptions,placement,macros,grid,routing,slack --out build/signoff/routed

# The checks that every change must pass, in the order of their cost. The port comparison with release 1.2 needs
# the release's commit in the clone's history, so it runs in make signoff and not here. The derivative in the
# four-instance chip's slot (c-ci) is placed, held to its floorplan and judged early.
CI_CHECKS := fit-checks function early check-floorplan c-ci routed equiv

ci: $(CI_CHECKS)
	@echo "$(words $(CI_CHECKS)) passed, 0 failed"

# Release 1.2's final DEF and release 2.0's layout, GDS, views and maps are independent, so make -j2 builds them
# side by side. Then the pictures of the stages, the whole sign-off, the own checks and the worst paths: each runs
# even when one before it failed, and the target fails if any did. The pictures are made by a second make, because
# the picture target takes the stages that exist when make starts. SIGNOFF_ARGS=--record writes runs/signoff.csv
# again from this run.
# The second make is named through CHECK_MAKE, because make runs any recipe line that names $(MAKE) even under
# make -n, and this line would then start a whole sign-off.
CHECK_MAKE = $(MAKE) --no-print-directory

signoff: frozen-start synth gds views congestion
	@status=0; \
	$(CHECK_MAKE) picture || status=1; \
	$(SIGNOFF_RUN) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS) worst-paths; do $(CHECK_MAKE) $$check || status=1; done; \
	exit $$status

# RELEASE SOURCES
# The RTL, testbench and file list of each release: those of its export with the release's own patches applied,
# and release 2.1's from the checkout
SOURCES_DIR := build/sources
SOURCE_FILES := design.json rtl tb
SOURCE_PATCHES_1_1 := eco/corr_sat.patch
SOURCE_PATCHES_1_2 := eco/corr_sat.patch eco/read_clear.patch

define release_sources
	mkdir -p $(SOURCES_DIR)/release_$(subst .,_,$(1))
	cd $(RELEASES_DIR)/$(1) && cp -r $(SOURCE_FILES) $(CURDIR)/$(SOURCES_DIR)/release_$(subst .,_,$(1))
	for patch in $(2); do \
	  patch -s -p1 -d $(SOURCES_DIR)/release_$(subst .,_,$(1)) -i $(CURDIR)/$(RELEASES_DIR)/$(1)/$$patch || exit 1; \
	done
endef

sources: $(foreach release,1.0 1.1 1.2,$(RELEASES_DIR)/$(release).commit)
	rm -rf $(SOURCES_DIR)
	$(call release_sources,1.0,)
	$(call release_sources,1.1,$(SOURCE_PATCHES_1_1))
	$(call release_sources,1.2,$(SOURCE_PATCHES_1_2))
	mkdir -p $(SOURCES_DIR)/release_2_1
	cp -r $(SOURCE_FILES) $(SOURCES_DIR)/release_2_1
	@echo "release sources in $(SOURCES_DIR): release_1_0 release_1_1 release_1_2 release_2_1"

# OWN CHECKS
# What sign-off does not measure: scan shift, the four-state reset, current density, clock figures, the
# gate-level workload and the fit engine's schedule checks. LAYOUT_DEF may name the placed layout too.
CHECK_DIR ?= build/checks
LAYOUT_DEF ?= $(PNR_DIR)/final.def
SCAN_CHAINS ?= $(dir $(LAYOUT_DEF))scan_chains.txt
LAYOUT_SPEF ?= $(if $(filter %/final.def,$(LAYOUT_DEF)),$(wildcard $(dir $(LAYOUT_DEF))5_final_slow.spef))
SIGNOFF_IR ?= build/signoff/albacore_iqc/ir
XCHECK_NETLIST ?= $(SYNTH_DIR)/albacore_iqc.v
DESIGN_FILE ?= design.json
LIMITS_FILE ?= signoff/albacore_iqc.limits.toml
# The dc_ output registers' bounds at the slow corner, midway between early and late with an ideal edge at clk:
# the window of 2.56 ns from the pin less about 0.70 ns from clock pin to port (flip-flop, clear gate, port
# buffer) and 0.16 ns for the late edge and sign-off's clk driver, and release 2.1's arrival less the setup of
# its worst path into them (specification, Release 2.1)
LAYOUT_FIGURE_ARGS ?= --config $(SIGNOFF_CONFIG) --west-output-latest 1.70 --west-output-earliest 1.40

.PHONY: scan-sim xcheck current-density layout-figures link-window reset-paths gate-workload fit-checks port-compare
scan-sim: $(LAYOUT_DEF)
	$(PYTHON) scripts/scan_shift_sim.py --def $(LAYOUT_DEF) --chains $(SCAN_CHAINS) --simulator '$(SIM_FOUR_STATE)' \
	  --work $(CHECK_DIR)/scan_sim

xcheck: $(XCHECK_NETLIST)
	$(PYTHON) scripts/xcheck_sim.py --simulator '$(SIM_FOUR_STATE)' --netlist $< --work $(CHECK_DIR)/xcheck

current-density:
	$(PYTHON) scripts/current_density.py --ir $(SIGNOFF_IR) --def $(LAYOUT_DEF)

layout-figures: $(LAYOUT_DEF)
	$(PYTHON) scripts/layout_figures.py --def $(LAYOUT_DEF) $(if $(LAYOUT_SPEF),--spef $(LAYOUT_SPEF)) \
	  --work $(CHECK_DIR)/layout_figures $(LAYOUT_FIGURE_ARGS)

# The dc_ outputs' window from the clk pin with the full insertion delay (design review R8), for layouts whose
# sign-off times the link from the mean
link-window: $(PNR_DIR)/final.def
	$(PYTHON) scripts/check_link_window.py $(PNR_DIR)/reports/5_final_link_outputs.rpt $(LINK_WINDOW_ARGS)

# A timed path from rst_n to every dc_ and ph_ output at both corners, with rst_n timed from the clk pin
reset-paths: $(PNR_DIR)/final.def
	$(PYTHON) scripts/check_reset_paths.py --def $(PNR_DIR)/final.def --spef-slow $(PNR_DIR)/5_final_slow.spef \
	  --spef-fast $(PNR_DIR)/5_final_fast.spef --work $(CHECK_DIR)/reset_paths

gate-workload: $(LAYOUT_DEF)
	$(PYTHON) scripts/gate_workload.py --def $(LAYOUT_DEF) --simulator '$(SIM_FOUR_STATE)' \
	  --design $(DESIGN_FILE) --limits $(LIMITS_FILE) --work $(CHECK_DIR)/gate_workload

# The fit engine's schedule checks and the power checks of the clock gates and held buses are bound into the
# design beside the RTL bench, because sign-off holds the bench to the design's ports. FIT_FORCE=NAME puts one
# forced fault into every run, and the target must then fail.
fit-checks:
	$(PYTHON) scripts/fit_checks.py --simulator '$(SIM_FOUR_STATE)' --work $(CHECK_DIR)/fit_checks \
	  $(if $(FIT_FORCE),--force $(FIT_FORCE))

# Release 2.0 must behave as release 1.2 at every port in every cycle of the bench's runs. The script takes
# release 1.2's RTL from its commit, so the clone needs that history.
port-compare:
	$(PYTHON) scripts/port_compare.py --simulator '$(SIM_FOUR_STATE)' --work $(CHECK_DIR)/port_compare

# WORST PATHS
# Worst setup and hold paths by class, on the routed layout with a whole sign-off run's parasitics. It has no
# prerequisite, so that make never rebuilds a layout that the parasitics do not belong to. It fails when the
# functional mode's worst setup at the slow corner is under the +0.100 ns guard for a later metal-only change.
SIGNOFF_OUT ?= build/signoff/albacore_iqc
WORST_PATHS_ARGS ?= --setup-guard 0.100

.PHONY: worst-paths
worst-paths:
	$(PYTHON) scripts/worst_paths.py --def $(PNR_DIR)/final.def --parasitics $(SIGNOFF_OUT)/parasitics \
	  --work $(CHECK_DIR)/worst_paths $(WORST_PATHS_ARGS)
