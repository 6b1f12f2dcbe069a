# RELEASE 3.0
# Release 2.0-C's function, floorplan and pins at 140 MHz. It has its own synthesis at the grade's period, and
# its own layout folder, views, checks and sign-off configuration. Its block files (flow/albacore_iqc_140) take
# release 2.0-C's floorplan, grid and clock files with the grade's settings. Each 140-TARGET runs TARGET of this
# make for the grade on the checkout's RTL, which has the output clear gates that release 3.0 lacks; the release
# itself is built from its commit (release-3.0).
G_DIR ?= build/140
G_PERIOD := 7.143
G_SIGNOFF_CONFIG := signoff/albacore_iqc_140.toml
G_SIGNOFF_OUT := build/signoff/albacore_iqc_140
G_SETTINGS := PERIOD=$(G_PERIOD) LINK_REFERENCE=mean RESET_REFERENCE=async SYNTH_DIR=$(G_DIR)/synth NETLIST=$(G_DIR)/synth/albacore_iqc.v \
  PNR_DIR=$(G_DIR)/pnr BLOCK_FLOW=flow/albacore_iqc_140 BLOCK_BASE=flow/albacore_iqc_c VIEWS_DIR=$(G_DIR)/views \
  CHECK_DIR=$(G_DIR)/checks EQUIV_DIR=$(G_DIR)/equiv SIGNOFF_OUT=$(G_SIGNOFF_OUT) SIGNOFF_IR=$(G_SIGNOFF_OUT)/ir \
  XCHECK_NETLIST=$(G_DIR)/synth/albacore_iqc.v DESIGN_FILE=design_140.json \
  LIMITS_FILE=signoff/albacore_iqc_140.limits.toml \
  LAYOUT_FIGURE_ARGS='--start-utilization 68.2 69.2 --config $(G_SIGNOFF_CONFIG) --least-margin 0.1' \
  LINK_WINDOW_ARGS='--config $(G_SIGNOFF_CONFIG)'
G_MAKE = $(MAKE) --no-print-directory $(G_SETTINGS)

G_TARGETS := synth floorplan place cts route final netlist gds views views-readback picture congestion \
  check-floorplan equiv stage-power scan-sim xcheck layout-figures link-window gate-workload current-density \
  worst-paths
.PHONY: $(addprefix 140-,$(G_TARGETS)) 140-layout 140-early 140-routed 140-ci 140-signoff release-3.0

$(addprefix 140-,$(G_TARGETS)):
	$(G_MAKE) $(patsubst 140-%,%,$@)

# FROZEN START OF RELEASE 3.0
# Release 3.0 keeps release 2.0-C's ports, pins, pin order and outline, checked against release 2.0-C's final
# DEF. Release 2.0-C's commit builds that DEF, which must have the sum recorded at release 2.0-C.
# RELEASE_2_0C_DEF may name a DEF built elsewhere, which is then only checked.
RELEASE_2_0C_BUILT := $(RELEASES_DIR)/2.0c/build/c/pnr/final.def
RELEASE_2_0C_DEF ?= $(RELEASE_2_0C_BUILT)
RELEASE_2_0C_SUM := eco/release_2_0c.sha256

.PHONY: frozen-start-140
frozen-start-140: $(if $(filter $(RELEASE_2_0C_BUILT),$(RELEASE_2_0C_DEF)),release-2.0c-def)
	@test -f $(RELEASE_2_0C_DEF) || { echo "frozen start: $(RELEASE_2_0C_DEF) is missing" >&2; exit 1; }
	@expected=$$(cut -d ' ' -f 1 $(RELEASE_2_0C_SUM)); \
	actual=$$(sha256sum < $(RELEASE_2_0C_DEF) | cut -d ' ' -f 1); \
	if [ "$$actual" != "$$expected" ]; then \
	  echo "frozen start: $(RELEASE_2_0C_DEF) has sum $$actual, not $$expected as in $(RELEASE_2_0C_SUM)" >&2; \
	  exit 1; \
	fi; \
	echo "frozen start: $(RELEASE_2_0C_DEF) has release 2.0-C's sum $$actual"

# The layout, its GDS, views and congestion maps in one make, so that make -j never runs a stage twice at once
140-layout:
	$(G_MAKE) gds views congestion

# SIGN-OFF
G_SIGNOFF_RUN = $(SIGNOFF) run $(G_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D release_2_0c_def=$(RELEASE_2_0C_DEF)

140-early: 140-place
	$(G_SIGNOFF_RUN) --early $(G_DIR)/pnr/2_place.def --out build/signoff/140_early

140-routed: 140-final
	$(G_SIGNOFF_RUN) --only sdc,constrained,exceptions,placement,macros,grid,routing,slack --out build/signoff/140_routed

# Release 3.0's part of make ci: its synthesis and layout through placement, the floorplan check and the early
# sign-off
G_CI_CHECKS := 140-check-floorplan 140-early

140-ci: $(G_CI_CHECKS)
	@echo "release 3.0: $(words $(G_CI_CHECKS)) passed, 0 failed"

# The whole sign-off of release 3.0: release 2.0-C's frozen start and this layout side by side under make -j2,
# then the pictures, the sign-off from the project's root, every own check and the worst paths. The RTL-level
# fit checks and port comparison are the mainline's, since release 3.0 has the mainline's RTL.
G_OWN_CHECKS := 140-scan-sim 140-xcheck 140-current-density 140-layout-figures 140-link-window 140-gate-workload \
  fit-checks 140-views-readback port-compare

140-signoff: frozen-start-140 140-layout
	@status=0; \
	$(CHECK_MAKE) 140-picture || status=1; \
	$(G_SIGNOFF_RUN) $(SIGNOFF_ARGS) || status=1; \
	for check in $(G_OWN_CHECKS) 140-worst-paths; do $(CHECK_MAKE) $$check || status=1; done; \
	exit $$status

# Release 3.0 is built and signed off by its own commit's make in an export of that commit, with release 2.0-C's
# final DEF from here for the [frozen] start
RELEASE_3_0_COMMIT ?= a3d35ef

release-3.0: frozen-start-140 $(RELEASES_DIR)/3.0.commit
	env $(RELEASE_GIT) $(RELEASE_MAKE) -C $(RELEASES_DIR)/3.0 release-3.0 RELEASE_2_0C_DEF=$(abspath $(RELEASE_2_0C_DEF))
