# GRID CURRENT
# The supply current that the chip's grid and package are sized for: sign-off's power and static drop with the
# SRAMs at their table's access energies, which GRID_CONFIG adds at the macros, and the current density of that
# run. The density check holds GRID_DEF to the DEF that the run read, by its sum. It runs even when the drop
# fails, so that a failing run still gives its densities, and the target then fails.
GRID_CONFIG ?= signoff/albacore_iqc_grid.toml
GRID_OUT ?= build/signoff/grid_current
GRID_DEF ?= $(PNR_DIR)/final.def

.PHONY: grid-current grid-current-files
grid-current:
	status=0; \
	$(SIGNOFF) run $(GRID_CONFIG) -j $(SIGNOFF_CORES) --only power,ir --out $(GRID_OUT) || status=1; \
	$(PYTHON) scripts/current_density.py --ir $(GRID_OUT)/ir $(if $(GRID_DEF),--def $(GRID_DEF)) \
	  --report $(GRID_OUT)/report.json || status=1; \
	exit $$status

# The layout that the configuration's [files] name, as the run's report lists it
grid-current-files:
	$(MAKE) --no-print-directory grid-current GRID_DEF=

# RELEASE 3.0
# The 140 MHz grade fed at both ends of every TopMetal2 strap, and at the west or east ends only, for a chip that
# feeds its outer instances from one side. The sub-make is named through GRID_140, so that make -n prints these
# runs and does not start them.
GRID_140 = $(MAKE) --no-print-directory grid-current PNR_DIR=build/140/pnr

.PHONY: 140-grid-current 140-grid-west 140-grid-east
140-grid-current:
	$(GRID_140) GRID_CONFIG=signoff/albacore_iqc_140_grid.toml GRID_OUT=build/signoff/140_grid_current

140-grid-west:
	$(GRID_140) GRID_CONFIG=signoff/albacore_iqc_140_grid_west.toml GRID_OUT=build/signoff/140_grid_west

140-grid-east:
	$(GRID_140) GRID_CONFIG=signoff/albacore_iqc_140_grid_east.toml GRID_OUT=build/signoff/140_grid_east

# RELEASE 3.1
.PHONY: 140b-grid-current
140b-grid-current:
	$(MAKE) --no-print-directory grid-current PNR_DIR=build/140b/pnr GRID_CONFIG=signoff/albacore_iqc_140b_grid.toml \
	  GRID_OUT=build/signoff/140b_grid_current
