# SETTINGS
PNR_DIR ?= build/pnr
NETLIST ?= build/synth/albacore_iqc.v
SDC_FILE ?= constraints/albacore_iqc_func.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
THREADS ?= 6
OPENROAD ?= openroad
PYTHON ?= python3

# A block's own setup, floorplan, grid and clock files stand in BLOCK_FLOW; the other stages are shared. A block
# whose files source those of another block names that block's folder in BLOCK_BASE, and PERIOD gives its grade.
# LINK_REFERENCE and RESET_REFERENCE say where the constraints time the converter link (pin or mean) and rst_n
# (pin or async) from. The 125 MHz block times both from the clk pin.
BLOCK_FLOW ?= flow
BLOCK_BASE ?=
PERIOD ?=
LINK_REFERENCE ?= pin
RESET_REFERENCE ?= pin

export NETLIST SDC_FILE PLATFORM_DIR SRAM_DIR THREADS BLOCK_FLOW PERIOD LINK_REFERENCE RESET_REFERENCE
export RESULTS_DIR := $(PNR_DIR)

block_files = $(BLOCK_FLOW)/$(1) $(addsuffix /$(1),$(BLOCK_BASE))
FLOW_COMMON := flow/setup.tcl flow/scan.tcl $(PNR_HOOKS) $(filter-out flow/setup.tcl,$(call block_files,setup.tcl))

# STAMPS
# A stamp holds the sha256 of a stage's inputs and the grade's period, and is rewritten only when that changes,
# so a stage runs again for new content and never for a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo "PERIOD=$(PERIOD)$(if $(LINK_REFERENCE), LINK_REFERENCE=$(LINK_REFERENCE))$(if $(RESET_REFERENCE), RESET_REFERENCE=$(RESET_REFERENCE))"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage that fails leaves no database behind, so the next call runs it again
define stage
	@mkdir -p $(PNR_DIR)/logs
	@echo "$(1): log in $(PNR_DIR)/logs/$(1).log"
	@$(PNR) $(2).tcl > $(PNR_DIR)/logs/$(1).log 2>&1 || \
	  { tail -20 $(PNR_DIR)/logs/$(1).log; rm -f $(PNR_DIR)/$(1).odb $(PNR_DIR)/$(1).def; exit 1; }
endef

.PHONY: FORCE floorplan place cts route final netlist gds views picture check-floorplan congestion
FORCE:

# FLOORPLAN
$(PNR_DIR)/1_floorplan.sha: $(NETLIST) FORCE
	$(call stamp,$(FLOW_COMMON) $(call block_files,floorplan.tcl) $(call block_files,grid.tcl) $(NETLIST) $(SDC_FILE))

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.sha
	$(call stage,1_floorplan,$(BLOCK_FLOW)/floorplan)

floorplan: $(PNR_DIR)/1_floorplan.odb

# PLACEMENT
$(PNR_DIR)/2_place.sha: $(PNR_DIR)/1_floorplan.odb FORCE
	$(call stamp,$(FLOW_COMMON) flow/place.tcl flow/spares.tcl $(PNR_DIR)/1_floorplan.sha)

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/2_place.sha
	$(call stage,2_place,flow/place)

place: $(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.png

# CLOCK TREE
$(PNR_DIR)/3_cts.sha: $(PNR_DIR)/2_place.odb FORCE
	$(call stamp,$(FLOW_COMMON) $(call block_files,cts.tcl) $(PNR_DIR)/2_place.sha)

$(PNR_DIR)/3_cts.odb: $(PNR_DIR)/3_cts.sha
	$(call stage,3_cts,$(BLOCK_FLOW)/cts)

cts: $(PNR_DIR)/3_cts.odb

# ROUTING
$(PNR_DIR)/4_route.sha: $(PNR_DIR)/3_cts.odb FORCE
	$(call stamp,$(FLOW_COMMON) flow/route.tcl $(PNR_DIR)/3_cts.sha)

$(PNR_DIR)/4_route.odb: $(PNR_DIR)/4_route.sha
	$(call stage,4_route,flow/route)

route: $(PNR_DIR)/4_route.odb

# FINISHING
$(PNR_DIR)/5_final.sha: $(PNR_DIR)/4_route.odb FORCE
	$(call stamp,$(FLOW_COMMON) flow/finish.tcl $(PNR_DIR)/4_route.sha)

$(PNR_DIR)/5_final.odb: $(PNR_DIR)/5_final.sha
	$(call stage,5_final,flow/finish)

# Sign-off reads the finished layout under this name
$(PNR_DIR)/final.def: $(PNR_DIR)/5_final.odb
	cp $(PNR_DIR)/5_final.def $@

final: $(PNR_DIR)/final.def

# NETLISTS
# The equivalence check reads a layout as Verilog, by default the finished one
$(PNR_DIR)/%.v: $(PNR_DIR)/%.odb flow/netlist.tcl
	@mkdir -p $(PNR_DIR)/logs
	STAGE=$* $(PNR) flow/netlist.tcl > $(PNR_DIR)/logs/$*_netlist.log 2>&1 || \
	  { tail -20 $(PNR_DIR)/logs/$*_netlist.log; rm -f $@; exit 1; }

netlist: $(PNR_DIR)/5_final.v

# GDS
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $< --tech $(PLATFORM_DIR)/sg13g2.lyt \
	  $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --out $@.part > $(PNR_DIR)/logs/gds.log 2>&1 || \
	  { cat $(PNR_DIR)/logs/gds.log; rm -f $@.part; exit 1; }
	@mv $@.part $@
	@tail -1 $(PNR_DIR)/logs/gds.log

gds: $(PNR_DIR)/final.gds

include flow/views.mk

# PICTURES
# Each stage writes its DEF beside its database. Make would take the DEFs for intermediate files of this rule
# and delete them when it ends.
$(PNR_DIR)/%.def: $(PNR_DIR)/%.odb
	@test -s $@

.PRECIOUS: $(PNR_DIR)/%.def

$(PNR_DIR)/%.png: $(PNR_DIR)/%.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(PNR_DIR)/$*.def IMAGE=$@ \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(PNR_DIR)/logs/$*_picture.log 2>&1
	@test -s $@

picture: $(patsubst %.def,%.png,$(wildcard $(PNR_DIR)/[0-9]_*.def))

# CHECKS
# A block built on another block's floorplan is held to that block's plan
FLOORPLAN_FLOW = $(or $(BLOCK_BASE),$(BLOCK_FLOW))

check-floorplan: $(PNR_DIR)/2_place.odb
	$(PYTHON) scripts/check_floorplan.py --floorplan $(PNR_DIR)/1_floorplan.def --placed $(PNR_DIR)/2_place.def \
	  --floorplan-script $(FLOORPLAN_FLOW)/floorplan.tcl \
	  $(if $(filter-out flow,$(FLOORPLAN_FLOW)),--block $(notdir $(FLOORPLAN_FLOW)) --block-setup $(FLOORPLAN_FLOW)/setup.tcl)

# CONGESTION MAPS
# Overflow of the global route at placement (the trial route), at the routing stage and of a fresh global route of
# the finished layout, over the floorplan
CONGESTION_MACRO_LEF := $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

$(PNR_DIR)/%_congestion.png: $(PNR_DIR)/%.def scripts/congestion_map.py
	$(PYTHON) scripts/congestion_map.py --report $(PNR_DIR)/reports/$*_congestion.rpt --def $(PNR_DIR)/$*.def \
	  --macro-lef $(CONGESTION_MACRO_LEF) --out $@ --title $*

congestion: $(PNR_DIR)/2_place_congestion.png $(PNR_DIR)/4_route_congestion.png $(PNR_DIR)/5_final_congestion.png
