# RELEASE 1.2 BY METAL-ONLY ECO
# Release 1.1's layout with the clearing read of the correction counters made in its spare cells. The copy holds
# release 1.1's layout in build/start, whose floorplan, placement, clock tree and chains stand unchanged.
ifeq ($(LAYOUT),metal)
ECO_START_PNR := build/start
export ECO_START := $(ECO_START_PNR)

# THE ECO STAGE
$(PNR_DIR)/4_metal.sha: $(ECO_START_PNR)/5_final.odb FORCE
	$(call stamp,flow/setup.tcl $(PNR_HOOKS) flow/metal_eco.tcl $(ECO_START_PNR)/final.def)

$(PNR_DIR)/4_metal.odb: $(PNR_DIR)/4_metal.sha
	$(call stage,4_metal,metal_eco)
	@head -8 $(PNR_DIR)/reports/4_metal.rpt

eco: $(PNR_DIR)/4_metal.odb

# FINISHING
$(PNR_DIR)/5_final.sha: $(PNR_DIR)/4_metal.odb FORCE
	$(call stamp,flow/setup.tcl $(PNR_HOOKS) flow/spares.tcl flow/metal_finish.tcl $(PNR_DIR)/4_metal.sha)

$(PNR_DIR)/5_final.odb: $(PNR_DIR)/5_final.sha
	$(call stage,5_final,metal_finish)

# No scan pin moves, so the chains are the start's, and they come with the finished layout
$(PNR_DIR)/scan_chains.txt: $(ECO_START_PNR)/scan_chains.txt
	cp $< $@

$(PNR_DIR)/final.def: $(PNR_DIR)/scan_chains.txt

# MASKS
# Release 1.1's GDS is made again from its DEF, and each layer of it compared with release 1.2's
$(PNR_DIR)/start.gds: $(ECO_START_PNR)/final.def scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $< --tech $(PLATFORM_DIR)/sg13g2.lyt \
	  $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --out $@.part > $(PNR_DIR)/logs/start_gds.log 2>&1 || \
	  { cat $(PNR_DIR)/logs/start_gds.log; rm -f $@.part; exit 1; }
	@mv $@.part $@

$(PNR_DIR)/reports/masks.txt: $(PNR_DIR)/start.gds $(PNR_DIR)/final.gds scripts/mask_diff.py
	$(KLAYOUT_PYTHON) scripts/mask_diff.py --before $(PNR_DIR)/start.gds --after $(PNR_DIR)/final.gds \
	  --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --out $@

masks: $(PNR_DIR)/reports/masks.txt

# CHECKS
# The ECO keeps the start's floorplan and placement, so those are checked there
check-floorplan: $(ECO_START_PNR)/2_place.def
	$(PYTHON) scripts/check_floorplan.py --floorplan $(ECO_START_PNR)/1_floorplan.def --placed $(ECO_START_PNR)/2_place.def

# PICTURES
# The used spare cells and the new nets apart from the unused spare cells, on the block and on the change's area
$(PNR_DIR)/5_final_metal.png: $(PNR_DIR)/5_final.odb flow/metal_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(PNR_DIR)/5_final.def IMAGE=$@ ZOOM_IMAGE=$(PNR_DIR)/5_final_metal_zoom.png \
	  USED=$(PNR_DIR)/reports/4_metal_used.txt \
	  $(OPENROAD) -no_splash -exit flow/metal_picture.tcl > $(PNR_DIR)/logs/5_final_metal_picture.log 2>&1
	@test -s $@ && test -s $(PNR_DIR)/5_final_metal_zoom.png

eco-picture: $(PNR_DIR)/5_final_metal.png

.PHONY: eco masks eco-picture check-floorplan
endif
