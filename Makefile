.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk

.PHONY: clean
clean:
	rm -rf build/pnr build/synth build/views

# SIGN-OFF
comma := ,
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/albacore_iqc.toml
SIGNOFF_CORES ?= 8
OWN_CHECKS := scan-sim xcheck current-density layout-figures link-window gate-workload fit-checks views-readback

.PHONY: function early routed ci signoff
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage \
	  --out build/signoff/function

early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PNR_DIR)/2_place.def --out build/signoff/early

# The routed layout's constraints, macros, supplies, wires and slack; a miss fails unless signoff/pending lists it
routed: final
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) \
	  --only sdc,constrained,exceptions,placement,macros,grid,routing,slack$(if $(filter eco,$(LAYOUT)),$(comma)frozen) \
	  --out build/signoff/routed

# The checks that every change must pass, in the order of their cost. A release made by ECO has no placement
# of its own for the early check: its start's floorplan is checked, and the routed checks compare it with the start.
CI_CHECKS := fit-checks function $(if $(filter eco,$(LAYOUT)),,early) check-floorplan routed equiv

ci: $(CI_CHECKS)
	@echo "$(words $(CI_CHECKS)) passed, 0 failed"

# Every result from the RTL to GDS, the whole sign-off, the own checks and the worst paths; each runs even when
# one before it failed, and the target fails if any did
signoff: gds views congestion $(if $(filter eco,$(LAYOUT)),eco-picture)
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	for check in $(OWN_CHECKS) worst-paths; do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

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
