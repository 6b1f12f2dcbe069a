# SETTINGS
THREADS ?= 6
SIM_THREADS ?= 2
RF_ENTRIES ?= 128

# TOOLS
SYNTH ?= gatesyn
PNR ?= laypnr -threads $(THREADS) -exit
export PNR_HOOKS ?= tools/pnr_hooks.tcl
SIM ?= poppy
EQUIV ?= eqcheck

# FOUR-STATE SIMULATION
# A bench runs from an all-X start with specify blocks off; {top} and {files} are filled in by the script.
SIM_FOUR_STATE = $(SIM) sim --threads $(SIM_THREADS) -nospecify --top {top} -f {files}

# SYNTHESIS
SYNTH_DIR ?= build/synth
SYNTH_RTL := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv))
SYNTH_INPUTS := $(sort $(SYNTH_RTL) $(wildcard rtl/* design.json)) tools/synth.tcl constraints/albacore_iqc_func.sdc
SYNTH_RUN = SYNTH_DIR=$(SYNTH_DIR) RF_ENTRIES=$(RF_ENTRIES) THREADS=$(THREADS) PERIOD=$(PERIOD) $(SYNTH) tools/synth.tcl

.PHONY: synth FORCE
FORCE:

synth: $(SYNTH_DIR)/albacore_iqc.v $(SYNTH_DIR)/cells_by_unit.txt

# The stamp is rewritten only when a sum changes, so a new date alone starts no synthesis
$(SYNTH_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS) && echo "RF_ENTRIES=$(RF_ENTRIES) PERIOD=$(PERIOD) RESET_REFERENCE=$(RESET_REFERENCE)" && $(SYNTH) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/albacore_iqc.v: $(SYNTH_DIR)/inputs.sha
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "^Note: \[FLOW-040\]" $(SYNTH_DIR)/synth.log || true

# The count by unit is a second, hierarchical build, run after the netlist to stay within THREADS
$(SYNTH_DIR)/cells_by_unit.txt: $(SYNTH_DIR)/albacore_iqc.v
	$(SYNTH_RUN) units > $(SYNTH_DIR)/units.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/units.log; exit 1; }
	@cat $@

# EQUIVALENCE
# The check compares the last netlist of the layout with the RTL. flow.mk is included after this file, so the
# default layout folder is repeated here for the prerequisite.
PNR_DIR ?= build/pnr
EQUIV_NETLIST ?= $(PNR_DIR)/5_final.v
EQUIV_DIR ?= build/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1200

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(SYNTH_DIR)/albacore_iqc.v
	SYNTH='$(SYNTH)' EQUIV='$(EQUIV)' RF_ENTRIES=$(RF_ENTRIES) tclsh tools/equiv.tcl netlist $(EQUIV_NETLIST) \
	  work $(EQUIV_DIR) threads $(EQUIV_THREADS) wall $(EQUIV_WALL_S) hints $(SYNTH_DIR)/stages files '$(SYNTH_RTL)'

# ACTIVITY
# The workload at gate level with each net's time high and toggles written as SAIF; {activity} and {scope} are
# filled in by the script.
SIM_ACTIVITY = $(SIM) sim --threads $(SIM_THREADS) -nospecify --activity {activity} --activity-scope {scope} \
  --top {top} -f {files}
