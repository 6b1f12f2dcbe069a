# RELEASE 2.0-C
# The mainline's netlist in the 2,500 um x 2,000 um slot of the four-instance chip. It shares synthesis and the
# layout stages with the mainline, and has its own setup, floorplan, grid and clock files (flow/albacore_iqc_c),
# layout folder, views, checks and sign-off configuration. Each c-TARGET runs TARGET of this make for it.
C_DIR ?= build/c
C_FLOW := flow/albacore_iqc_c
C_SIGNOFF_CONFIG := signoff/albacore_iqc_c.toml
C_SIGNOFF_OUT := build/signoff/albacore_iqc_c
C_SETTINGS := PNR_DIR=$(C_DIR)/pnr BLOCK_FLOW=$(C_FLOW) VIEWS_DIR=$(C_DIR)/views CHECK_DIR=$(C_DIR)/checks \
  EQUIV_DIR=$(C_DIR)/equiv SIGNOFF_OUT=$(C_SIGNOFF_OUT) SIGNOFF_IR=$(C_SIGNOFF_OUT)/ir \
  LAYOUT_FIGURE_ARGS='--start-utilization 68.2 69.2 --config $(C_SIGNOFF_CONFIG) --west-output-latest 1.70 \
  --west-output-earliest 1.40'
C_MAKE = $(MAKE) --no-print-directory $(C_SETTINGS)

C_TARGETS := floorplan place cts route final netlist gds views views-readback picture congestion check-floorplan \
  equiv stage-power scan-sim layout-figures link-window reset-paths gate-workload current-density worst-paths
.PHONY: $(addprefix c-,$(C_TARGETS)) c-layout c-early c-routed c-grid-current c-extra-drc c-ci c-signoff release-2.0c

$(addprefix c-,$(C_TARGETS)):
	$(C_MAKE) $(patsubst c-%,%,$@)

# FROZEN START OF RELEASE 2.0-C
# Release 2.0-C keeps release 2.0's ports and their order on every edge, checked against release 2.0's final
# DEF. Release 2.0's commit builds that DEF, which must have the sum recorded at release 2.0. RELEASE_2_0_DEF
# may name a DEF built elsewhere, which is then only checked.
RELEASE_2_0_COMMIT ?= 76ae5ae
RELEASE_2_0_BUILT := $(RELEASES_DIR)/2.0/build/pnr/final.def
RELEASE_2_0_DEF ?= $(RELEASE_2_0_BUILT)
RELEASE_2_0_SUM := eco/release_2_0.sha256

.PHONY: release-2.0 frozen-start-c
release-2.0: $(RELEASES_DIR)/2.0.commit
	$(RELEASE_MAKE) -C $(RELEASES_DIR)/2.0 final

frozen-start-c: $(if $(filter $(RELEASE_2_0_BUILT),$(RELEASE_2_0_DEF)),release-2.0)
	@test -f $(RELEASE_2_0_DEF) || { echo "frozen start: $(RELEASE_2_0_DEF) is missing" >&2; exit 1; }
	@expected=$$(cut -d ' ' -f 1 $(RELEASE_2_0_SUM)); \
	actual=$$(sha256sum < $(RELEASE_2_0_DEF) | cut -d ' ' -f 1); \
	if [ "$$actual" != "$$expected" ]; then \
	  echo "frozen start: $(RELEASE_2_0_DEF) has sum $$actual, not $$expected as in $(RELEASE_2_0_SUM)" >&2; \
	  exit 1; \
	fi; \
	echo "frozen start: $(RELEASE_2_0_DEF) has release 2.0's sum $$actual"

# The layout, its GDS, views and congestion maps in one make, so that make -j never runs a stage twice at once
c-layout:
	$(C_MAKE) gds views congestion

# SIGN-OFF
C_SIGNOFF_RUN = $(SIGNOFF) run $(C_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D release_2_0_def=$(RELEASE_2_0_DEF)

c-early: c-place
	$(C_SIGNOFF_RUN) --early $(C_DIR)/pnr/2_place.def --out build/signoff/c_early

c-routed: c-final
	$(C_SIGNOFF_RUN) --only sdc,constrained,exceptions,placement,macros,grid,routing,slack --out build/signoff/c_routed

# Power, drop and current density with the SRAMs at their table's access energies (flow/grid_current.mk)
c-grid-current:
	$(MAKE) --no-print-directory grid-current PNR_DIR=$(C_DIR)/pnr GRID_CONFIG=signoff/albacore_iqc_c_grid.toml \
	  GRID_OUT=build/signoff/c_grid_current

# The kit's extra rule decks on the finished GDS, once for a release, in a folder of their own
c-extra-drc:
	$(SIGNOFF) run signoff/albacore_iqc_c_drc.toml -j $(SIGNOFF_CORES) --only drc --out build/signoff/c_extra_drc

# The derivative's part of make ci: its layout through placement, the floorplan check and the early sign-off
C_CI_CHECKS := c-check-floorplan c-early

c-ci: $(C_CI_CHECKS)
	@echo "release 2.0-C: $(words $(C_CI_CHECKS)) passed, 0 failed"

# The whole sign-off of release 2.0-C, as make signoff does it for the mainline: release 2.0's frozen start and
# this layout side by side under make -j2, then the pictures, the sign-off from the project's root, every own check
# and the worst paths. The RTL-level own checks are the mainline's, run again here.
C_OWN_CHECKS := c-scan-sim xcheck c-current-density c-layout-figures c-reset-paths c-gate-workload fit-checks \
  c-views-readback port-compare

c-signoff: frozen-start-c c-layout
	@status=0; \
	$(CHECK_MAKE) c-picture || status=1; \
	$(C_SIGNOFF_RUN) $(SIGNOFF_ARGS) || status=1; \
	for check in $(C_OWN_CHECKS) c-worst-paths; do $(CHECK_MAKE) $$check || status=1; done; \
	exit $$status

# Release 2.0-C itself is rebuilt from its release commit, whose own make runs its release target there, and
# its final DEF alone, which release 3.0's [frozen] start uses, by that make's c-final
RELEASE_2_0c_COMMIT ?= 34630df

.PHONY: release-2.0c-def
release-2.0c: $(RELEASES_DIR)/2.0c.commit
	env $(RELEASE_GIT) $(RELEASE_MAKE) -C $(RELEASES_DIR)/2.0c release-2.0c

release-2.0c-def: $(RELEASES_DIR)/2.0c.commit
	$(RELEASE_MAKE) -C $(RELEASES_DIR)/2.0c c-final
