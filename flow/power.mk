# STAGE POWER
# The workload's power on a layout stage, judged before the layout is finished: the bench's workload runs on the
# stage's netlist, and OpenROAD's timer prices its activity with the stage's wires at the typical corner, as
# sign-off does. The breakdown by kind, unit and function follows. make stage-power STAGE=3_cts (or 2_place,
# 4_route, 5_final).
STAGE ?= 3_cts
STAGE_POWER_DIR ?= $(PNR_DIR)/power

.PHONY: stage-power
stage-power: $(PNR_DIR)/$(STAGE).v $(PNR_DIR)/$(STAGE).def
	$(PYTHON) scripts/stage_power.py --stage $(STAGE) --pnr-dir $(PNR_DIR) --netlist $< \
	  --simulator '$(SIM_ACTIVITY)' --pnr '$(PNR)' --timer '$(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit' \
	  --design $(DESIGN_FILE) --work $(STAGE_POWER_DIR)
	$(PYTHON) scripts/power_breakdown.py --instances $(STAGE_POWER_DIR)/$(STAGE)_power.txt --netlist $< \
	  --activity $(STAGE_POWER_DIR)/$(STAGE)_activity.saif > $(STAGE_POWER_DIR)/$(STAGE)_breakdown.txt
	@head -n 20 $(STAGE_POWER_DIR)/$(STAGE)_breakdown.txt
