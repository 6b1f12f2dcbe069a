# RELEASE 3.1
# Release 3.0 with the converter link timed from the clk pin. It has release 3.0's RTL and period, so it takes
# release 3.0's synthesis, and has its own block files (flow/albacore_iqc_140b, on release 2.0-C's floorplan,
# grid and clock files), layout folder, views, checks and sign-off configuration. Each 140b-TARGET runs TARGET
# of this make for the grade on the checkout's RTL, which has the output clear gates that release 3.1 lacks; the
# release itself is built from its commit (release-3.1). Its layout runs at eight threads, at which it repeats
# exactly.
B_DIR ?= build/140b
B_SIGNOFF_CONFIG := signoff/albacore_iqc_140b.toml
B_SIGNOFF_OUT := build/signoff/albacore_iqc_140b
B_SETTINGS := THREADS=8 PERIOD=7.143 LINK_REFERENCE=pin RESET_REFERENCE=async SYNTH_DIR=build/140/synth NETLIST=build/140/synth/albacore_iqc.v \
  PNR_DIR=$(B_DIR)/pnr BLOCK_FLOW=flow/albacore_iqc_140b BLOCK_BASE=flow/albacore_iqc_c VIEWS_DIR=$(B_DIR)/views \
  CHECK_DIR=$(B_DIR)/checks EQUIV_DIR=$(B_DIR)/equiv SIGNOFF_OUT=$(B_SIGNOFF_OUT) SIGNOFF_IR=$(B_SIGNOFF_OUT)/ir \
  XCHECK_NETLIST=build/140/synth/albacore_iqc.v DESIGN_FILE=design_140.json \
  LIMITS_FILE=signoff/albacore_iqc_140b.limits.toml \
  LAYOUT_FIGURE_ARGS='--start-utilization 68.2 69.2 --config $(B_SIGNOFF_CONFIG) --least-margin 0.1 \
  --west-output-latest 1.61 --west-output-earliest 1.22'
# The dc_ output registers' bounds at the slow corner are the budget's (specification, Release 3.1): the window
# of 2.26 ns from the pin less 0.65 ns from their clock pin to the port, and release 3.0's arrival less the setup
# that its worst path into them had above the guard
B_MAKE = $(MAKE) --no-print-directory $(B_SETTINGS)

B_TARGETS := synth floorplan place cts route final netlist gds views views-readback picture congestion \
  check-floorplan equiv stage-power scan-sim xcheck layout-figures gate-workload current-density worst-paths
.PHONY: $(addprefix 140b-,$(B_TARGETS)) 140b-layout 140b-early 140b-routed 140b-ci 140b-signoff 140b-extra-drc \
  release-3.1

$(addprefix 140b-,$(B_TARGETS)):
	$(B_MAKE) $(patsubst 140b-%,%,$@)

# Before the tree, the constraints time the link from the clk pin under either reference, so the netlist that
# release 3.0's synthesis writes is the one that this release would write

# FROZEN START OF RELEASE 3.1
# Release 3.1 keeps release 3.0's ports, pins, pin order and outline, checked against release 3.0's final DEF,
# which release 3.0's commit builds and which must have the sum recorded at release 3.0. RELEASE_3_0_DEF may name
# a DEF built elsewhere, which is then only checked.
RELEASE_3_0_BUILT := $(RELEASES_DIR)/3.0/build/140/pnr/final.def
RELEASE_3_0_DEF ?= $(RELEASE_3_0_BUILT)
RELEASE_3_0_SUM := eco/release_3_0.sha256

.PHONY: release-3.0-def frozen-start-140b
release-3.0-def: $(RELEASES_DIR)/3.0.commit
	$(RELEASE_MAKE) -C $(RELEASES_DIR)/3.0 140-final

frozen-start-140b: $(if $(filter $(RELEASE_3_0_BUILT),$(RELEASE_3_0_DEF)),release-3.0-def)
	@test -f $(RELEASE_3_0_DEF) || { echo "frozen start: $(RELEASE_3_0_DEF) is missing" >&2; exit 1; }
	@expected=$$(cut -d ' ' -f 1 $(RELEASE_3_0_SUM)); \
	actual=$$(sha256sum < $(RELEASE_3_0_DEF) | cut -d ' ' -f 1); \
	if [ "$$actual" != "$$expected" ]; then \
	  echo "frozen start: $(RELEASE_3_0_DEF) has sum $$actual, not $$expected as in $(RELEASE_3_0_SUM)" >&2; \
	  exit 1; \
	fi; \
	echo "frozen start: $(RELEASE_3_0_DEF) has release 3.0's sum $$actual"

# The layout, its GDS, views and congestion maps in one make, so that make -j never runs a stage twice at once
140b-layout:
	$(B_MAKE) gds views congestion

# SIGN-OFF
B_SIGNOFF_RUN = $(SIGNOFF) run $(B_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D release_3_0_def=$(RELEASE_3_0_DEF)

140b-early: 140b-place
	$(B_SIGNOFF_RUN) --early $(B_DIR)/pnr/2_place.def --out build/signoff/140b_early

140b-routed: 140b-final
	$(B_SIGNOFF_RUN) --only sdc,constrained,exceptions,placement,macros,grid,routing,slack,clocks \
	  --out build/signoff/140b_routed

# The kit's extra rule decks on the finished GDS, in a run and folder of their own
140b-extra-drc: 140b-gds
	$(SIGNOFF) run signoff/albacore_iqc_140b_drc.toml -j $(SIGNOFF_CORES) --only drc --out build/signoff/140b_extra_drc

# Release 3.1's part of make ci: its layout through placement, the floorplan check and the early sign-off
B_CI_CHECKS := 140b-check-floorplan 140b-early

140b-ci: $(B_CI_CHECKS)
	@echo "release 3.1: $(words $(B_CI_CHECKS)) passed, 0 failed"

# The whole sign-off of release 3.1: release 3.0's frozen start and this layout side by side under make -j2, then
# the pictures, the sign-off from the project's root, every own check, the worst paths and the extra rule decks.
# Sign-off times the link from the pin itself here, so the own link-window check, which counts from the mean,
# does not run.
B_OWN_CHECKS := 140b-scan-sim 140b-xcheck 140b-current-density 140b-layout-figures 140b-gate-workload fit-checks \
  140b-views-readback port-compare

140b-signoff: frozen-start-140b 140b-layout
	@status=0; \
	$(CHECK_MAKE) 140b-picture || status=1; \
	$(B_SIGNOFF_RUN) $(SIGNOFF_ARGS) || status=1; \
	for check in $(B_OWN_CHECKS) 140b-worst-paths 140b-extra-drc; do $(CHECK_MAKE) $$check || status=1; done; \
	exit $$status

# Release 3.1 is built and signed off by its own commit's make in an export of that commit, with release 3.0's
# final DEF from here for the [frozen] start
RELEASE_3_1_COMMIT ?= c74ba1b

release-3.1: frozen-start-140b $(RELEASES_DIR)/3.1.commit
	env $(RELEASE_GIT) $(RELEASE_MAKE) -C $(RELEASES_DIR)/3.1 release-3.1 RELEASE_3_0_DEF=$(abspath $(RELEASE_3_0_DEF))
