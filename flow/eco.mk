# RELEASES BY ECO
# Release 1.1 is release 1.0's layout with a functional patch, and release 1.2 is release 1.1's with a metal-only
# one. The frozen design's RTL and scripts stay as they are, so that the full flow rebuilds release 1.0. Each ECO
# runs in a copy of the project with the RTL and test patches of eco/ applied, and checks that its start's final
# DEF has the sum recorded at the release before: release 1.1 in build/eco/src (LAYOUT=eco, below), release 1.2
# in build/metal/src (LAYOUT=metal, flow/metal.mk).
ECO_COPY := build/eco/src
METAL_COPY := build/metal/src
PATCHES_1_1 := eco/corr_sat.patch
PATCHES_1_2 := $(PATCHES_1_1) eco/read_clear.patch

ifeq ($(LAYOUT),full)
ECO_MAKE = $(MAKE) -C $(ECO_COPY) LAYOUT=eco PNR_HOOKS=tools/eco_hooks.tcl
METAL_MAKE = $(MAKE) -C $(METAL_COPY) LAYOUT=metal

eco-copy: $(PNR_DIR)/final.def
	$(PYTHON) scripts/eco_copy.py --out $(ECO_COPY) --start $(PNR_DIR) --sums eco/release_1_0.sha256 --release 1.0 \
	  $(PATCHES_1_1)

metal-copy: eco-copy
	$(ECO_MAKE) final
	$(PYTHON) scripts/eco_copy.py --out $(METAL_COPY) --start $(ECO_COPY)/build/pnr --floorplan $(ECO_COPY)/build/start \
	  --sums eco/release_1_1.sha256 --release 1.1 --design build/metal/design.json $(PATCHES_1_2)

.PHONY: eco-copy metal-copy
else ifeq ($(LAYOUT),eco)

# START
# The copy holds the frozen design's layout in build/start
ECO_START_PNR := build/start
export ECO_START := $(ECO_START_PNR)

# The start's flip-flops, and the new netlist with their cells and chains
$(PNR_DIR)/eco_start_registers.tsv: $(ECO_START_PNR)/5_final.odb flow/eco_start.tcl
	@mkdir -p $(PNR_DIR)/logs
	$(PNR) flow/eco_start.tcl > $(PNR_DIR)/logs/eco_start.log 2>&1 || \
	  { tail -20 $(PNR_DIR)/logs/eco_start.log; rm -f $@; exit 1; }

$(PNR_DIR)/eco_target.v: $(PNR_DIR)/eco_start_registers.tsv $(NETLIST) flow/eco_target.tcl flow/scan.tcl
	$(PNR) flow/eco_target.tcl > $(PNR_DIR)/logs/eco_target.log 2>&1 || \
	  { tail -20 $(PNR_DIR)/logs/eco_target.log; rm -f $@; exit 1; }
	@grep "^new netlist" $(PNR_DIR)/logs/eco_target.log | cut -c1-160

# THE ECO STAGE
$(PNR_DIR)/4_eco.sha: $(PNR_DIR)/eco_target.v FORCE
	$(call stamp,$(FLOW_COMMON) tools/pnr_hooks.tcl flow/eco.tcl $(ECO_START_PNR)/final.def $(PNR_DIR)/eco_target.v)

$(PNR_DIR)/4_eco.odb: $(PNR_DIR)/4_eco.sha
	$(call stage,4_eco,eco)
	@head -8 $(PNR_DIR)/reports/4_eco.rpt

eco: $(PNR_DIR)/4_eco.odb

# FINISHING
$(PNR_DIR)/5_final.sha: $(PNR_DIR)/4_eco.odb FORCE
	$(call stamp,$(FLOW_COMMON) flow/eco_finish.tcl flow/spares.tcl $(PNR_DIR)/4_eco.sha)

$(PNR_DIR)/5_final.odb: $(PNR_DIR)/5_final.sha
	$(call stage,5_final,eco_finish)

# CHECKS
# The ECO keeps the start's floorplan and placement, so those are checked there
check-floorplan: $(ECO_START_PNR)/2_place.def
	$(PYTHON) scripts/check_floorplan.py --floorplan $(ECO_START_PNR)/1_floorplan.def --placed $(ECO_START_PNR)/2_place.def

# CONGESTION MAPS
# The start's global route is made as the ECO stage makes that of the patched layout, so that the two compare
congestion: $(PNR_DIR)/eco_start_congestion.png $(PNR_DIR)/4_eco_congestion.png

$(PNR_DIR)/eco_start_congestion.png: $(PNR_DIR)/eco_start_registers.tsv scripts/congestion_map.py
	$(PYTHON) scripts/congestion_map.py --report $(PNR_DIR)/reports/eco_start_congestion.rpt \
	  --def $(ECO_START_PNR)/5_final.def --macro-lef $(CONGESTION_MACRO_LEF) --out $@ --title release-1.0

# The picture marks the cells that the ECO added and the spare cells
$(PNR_DIR)/5_final_eco.png: $(PNR_DIR)/5_final.odb flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(PNR_DIR)/5_final.def IMAGE=$@ ADDED=$(PNR_DIR)/reports/4_eco_added.txt \
	  $(OPENROAD) -no_splash -exit flow/eco_picture.tcl > $(PNR_DIR)/logs/5_final_eco_picture.log 2>&1
	@test -s $@

eco-picture: $(PNR_DIR)/5_final_eco.png

.PHONY: eco eco-picture check-floorplan congestion
endif
