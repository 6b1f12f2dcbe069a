# HAND-OFF VIEWS
# Views of the finished layout for the chip: the GDS, an abstract, timing models and parasitics for each corner,
# the scan-inserted netlist with its chains, and the constraints of both modes.
VIEWS_DIR ?= build/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
STA ?= sta

VIEW := $(VIEWS_DIR)/albacore_iqc
VIEW_REPORTS := $(VIEWS_DIR)/reports
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEW)_$(corner).spef)
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEW)_$(corner).lib)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEW)_$(mode).sdc)

# A layout session that fails leaves none of its views behind, so the next call runs it again. The fifth argument
# names another tool for the session.
define view_session
	@mkdir -p $(VIEW_REPORTS)
	@echo "views $(2): log in $(VIEW_REPORTS)/$(2).log"
	@VIEW_PART=$(1) VIEWS_DIR=$(VIEWS_DIR) $(3) $(or $(5),$(PNR)) flow/views.tcl > $(VIEW_REPORTS)/$(2).log 2>&1 || \
	  { tail -20 $(VIEW_REPORTS)/$(2).log; rm -f $(4); exit 1; }
endef

.PHONY: views-readback

# PARASITICS
# One session a corner, in OpenROAD on the final DEF as sign-off extracts. The router's own extraction of release
# 2.0-C read 1.9% more wire capacitance than sign-off's, and its slow setup 0.138 ns worse.
$(VIEW)_%.spef: $(PNR_DIR)/final.def flow/views.tcl
	$(call view_session,parasitics,parasitics_$*,CORNERS=$*,$@ $@.raw,$(OPENROAD) -no_splash -exit)

# TIMING MODELS
# One session a corner, since with several corners loaded the fast model gets the slow delays
$(VIEW)_%.lib $(VIEW_REPORTS)/ports_%.tsv: $(VIEW)_%.spef flow/views.tcl
	$(call view_session,timing,timing_$*,CORNERS=$*,$(VIEW)_$*.lib $(VIEW_REPORTS)/ports_$*.tsv)

# CONSTRAINTS
$(VIEW)_%.sdc: constraints/albacore_iqc_%.sdc $(VIEW_SPEFS) flow/views.tcl
	$(call view_session,constraints,constraints_$*,CORNERS='$(VIEW_CORNERS)' VIEW_MODE=$*,$@)

# ABSTRACT AND NETLIST
$(VIEW).lef $(VIEW).v &: $(PNR_DIR)/5_final.odb flow/views.tcl
	$(call view_session,abstract,abstract,,$(VIEW).lef $(VIEW).v)

$(VIEW_REPORTS)/abstract.txt: $(VIEW).lef $(PNR_DIR)/final.def scripts/check_abstract.py
	$(PYTHON) scripts/check_abstract.py --lef $(VIEW).lef --def $(PNR_DIR)/final.def > $@.part || \
	  { cat $@.part; rm -f $@.part; exit 1; }
	@mv $@.part $@
	@tail -1 $@

# SCAN CHAINS
# The chain file is written by the placement stage beside the layout
$(VIEW)_scan.txt: $(PNR_DIR)/final.def scripts/scan_description.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_description.py --chains $(PNR_DIR)/scan_chains.txt --def $(PNR_DIR)/final.def --out $@

# GDS
$(VIEW).gds: $(PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# RTL AND TESTBENCH
# The sources that the netlist implements, with their file list, for the chip's own simulation
VIEW_SOURCES := design.json $(SYNTH_RTL) $(wildcard tb/*.sv)

$(VIEWS_DIR)/sources/design.json: $(VIEW_SOURCES)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp --parents $(VIEW_SOURCES) $(@D)

views: $(VIEW).gds $(VIEW).lef $(VIEW_REPORTS)/abstract.txt $(VIEW).v $(VIEW)_scan.txt $(VIEW_SPEFS) $(VIEW_LIBS) \
  $(VIEW_SDCS) $(VIEWS_DIR)/sources/design.json

# READ-BACK
# Every view is read into a fresh session with the kit's files alone. Any load error or a warning that the
# script does not expect fails the target.
views-readback: views
	$(PYTHON) scripts/readback_views.py --views $(VIEWS_DIR) --def $(PNR_DIR)/final.def --platform $(PLATFORM_DIR) \
	  --sram $(SRAM_DIR) --openroad '$(OPENROAD)' --sta '$(STA)' --klayout-python '$(KLAYOUT_PYTHON)' \
	  --work $(VIEW_REPORTS)/readback
