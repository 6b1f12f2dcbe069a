# RELEASE 1.1 BY ECO
# Release 1.1 is release 1.0's layout with a functional patch. The start is rebuilt from release 1.0's own commit at
# its own thread count, and its final DEF must equal the one recorded at that release. LAYOUT=full lays out the
# present netlist from the floorplan instead.
LAYOUT ?= eco
ECO_START_COMMIT := b160571c2d78806ee674512da7db68d8c01fd60c
ECO_START_DIR := build/release_1_0
ECO_START_SOURCE := $(ECO_START_DIR)/src
ECO_START_PNR := $(ECO_START_SOURCE)/build/pnr
ECO_START_THREADS := 6

# A clone without that commit fetches it from its origin; without either, the start cannot be built
$(ECO_START_DIR)/start.ok: flow/release_1_0.sha256
	@mkdir -p $(ECO_START_DIR)
	@git cat-file -e $(ECO_START_COMMIT)^{commit} 2>/dev/null || git fetch --quiet origin $(ECO_START_COMMIT) || \
	  { echo "release 1.0 ($(ECO_START_COMMIT)) is not in this clone and its origin did not give it"; exit 1; }
	@if ! (cd $(ECO_START_PNR) 2>/dev/null && sha256sum --status -c $(CURDIR)/flow/release_1_0.sha256); then \
	  echo "release 1.0: rebuilding its layout from $(ECO_START_COMMIT), log in $(ECO_START_DIR)/build.log"; \
	  rm -rf $(ECO_START_SOURCE) && mkdir -p $(ECO_START_SOURCE) && \
	  git archive $(ECO_START_COMMIT) | tar -x -C $(ECO_START_SOURCE) && \
	  (cd $(ECO_START_SOURCE) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u NETLIST -u SDC_FILE -u RESULTS_DIR \
	    -u PNR_HOOKS -u THREADS $(MAKE) final THREADS=$(ECO_START_THREADS)) > $(ECO_START_DIR)/build.log 2>&1 || \
	    { tail -20 $(ECO_START_DIR)/build.log; exit 1; }; \
	fi
	@cd $(ECO_START_PNR) && sha256sum -c $(CURDIR)/flow/release_1_0.sha256 || \
	  { echo "release 1.0 rebuilt with another final DEF than the one recorded"; exit 1; }
	@touch $@

eco-start: $(ECO_START_DIR)/start.ok

# The start's flip-flops, and the new netlist with their cells and chains
$(PNR_DIR)/eco_start_registers.tsv: $(ECO_START_DIR)/start.ok flow/eco_start.tcl
	@mkdir -p $(PNR_DIR)/logs
	ECO_START=$(ECO_START_PNR) $(PNR) flow/eco_start.tcl > $(PNR_DIR)/logs/eco_start.log 2>&1 || \
	  { tail -20 $(PNR_DIR)/logs/eco_start.log; rm -f $@; exit 1; }

$(PNR_DIR)/eco_target.v: $(PNR_DIR)/eco_start_registers.tsv $(NETLIST) flow/eco_target.tcl flow/scan.tcl
	$(PNR) flow/eco_target.tcl > $(PNR_DIR)/logs/eco_target.log 2>&1 || \
	  { tail -20 $(PNR_DIR)/logs/eco_target.log; rm -f $@; exit 1; }
	@grep "^new netlist" $(PNR_DIR)/logs/eco_target.log | cut -c1-160

# THE ECO STAGE
$(PNR_DIR)/4_eco.sha: $(PNR_DIR)/eco_target.v FORCE
	$(call stamp,$(FLOW_COMMON) flow/eco.tcl flow/release_1_0.sha256 $(PNR_DIR)/eco_target.v)

$(PNR_DIR)/4_eco.odb: $(PNR_DIR)/4_eco.sha
	$(call stage,4_eco,eco)
	@head -8 $(PNR_DIR)/reports/4_eco.rpt

eco: $(PNR_DIR)/4_eco.odb

.PHONY: eco-start eco
