# GRID CURRENT
# The supply current that the chip's grid and package are sized for: sign-off's power and static drop with the
# SRAMs at their table's access energies, which GRID_CONFIG adds at the macros, and the current density of that
# run. GRID_DEF must be the layout that the configuration names.
GRID_CONFIG ?= signoff/albacore_iqc_grid.toml
GRID_OUT ?= build/signoff/grid_current
GRID_DEF ?= $(PNR_DIR)/final.def

.PHONY: grid-current
grid-current:
	$(SIGNOFF) run $(GRID_CONFIG) -j $(SIGNOFF_CORES) --only power,ir --out $(GRID_OUT)
	$(PYTHON) scripts/current_density.py --ir $(GRID_OUT)/ir --def $(GRID_DEF) --report $(GRID_OUT)/report.json
