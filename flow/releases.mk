# EARLIER RELEASES
# Each earlier release is exported from its release commit into build/releases/VERSION and built there by the
# make of that commit, so it is rebuilt exactly as it was released
RELEASES_DIR := build/releases
RELEASE_1_0_COMMIT ?= b160571
RELEASE_1_1_COMMIT ?= bd434ba
RELEASE_1_2_COMMIT ?= 592a69d

release_commit = $(RELEASE_$(subst .,_,$(1))_COMMIT)

# The variables that this make exports are taken out of the environment, so that an older make falls back on its
# own defaults. The older makes run with one job, so that make -j here never runs their stages side by side.
RELEASE_ENVIRONMENT := NETLIST SDC_FILE PLATFORM_DIR SRAM_DIR THREADS RESULTS_DIR PNR_HOOKS BLOCK_FLOW PLAN PERIOD LINK_REFERENCE RESET_REFERENCE \
  BLOCK_BASE
RELEASE_MAKE = env $(addprefix -u ,$(RELEASE_ENVIRONMENT)) $(MAKE) -j1 --no-print-directory
# A release's whole sign-off in its export compares its ports with release 1.2's RTL, which it reads from this
# clone's history, so its make gets this clone's repository
RELEASE_GIT = GIT_DIR=$(shell git rev-parse --absolute-git-dir)

# EXPORTS
# An export is made once, when its stamp is missing. A clone without the release commit (a shallow one, or an
# archive without history) cannot build the release, and says so.
$(RELEASES_DIR)/%.commit:
	@git rev-parse --quiet --verify '$(call release_commit,$*)^{commit}' > /dev/null || \
	  { echo "release $*: commit $(call release_commit,$*) is not in this clone, so the release cannot be exported;" \
	    "fetch the history (git fetch --unshallow) or build from a checkout of that commit" >&2; exit 1; }
	mkdir -p $(RELEASES_DIR)/$*
	git archive --output=$(RELEASES_DIR)/$*.tar '$(call release_commit,$*)'
	tar -x -f $(RELEASES_DIR)/$*.tar -C $(RELEASES_DIR)/$*
	rm $(RELEASES_DIR)/$*.tar
	git rev-parse '$(call release_commit,$*)^{commit}' > $@

.PRECIOUS: $(RELEASES_DIR)/%.commit
.PHONY: release-1.0 release-1.1 release-1.2 signoff-1.0 signoff-1.1 signoff-1.2 release-1.2-def frozen-start \
  clean-releases

# The exports and their builds take many gigabytes and hours, so make clean leaves them
clean-releases:
	rm -rf $(RELEASES_DIR)

# LAYOUTS
# Release 1.0 is the full flow. Release 1.1 is an ECO made in a patched copy of its commit (build/eco/src),
# and release 1.2 a metal-only ECO on it in a second copy (build/metal/src).
release-1.0: $(RELEASES_DIR)/1.0.commit
	$(RELEASE_MAKE) -C $(RELEASES_DIR)/1.0 final gds views

release-1.1: $(RELEASES_DIR)/1.1.commit
	$(RELEASE_MAKE) -C $(RELEASES_DIR)/1.1 eco-copy
	$(RELEASE_MAKE) -C $(RELEASES_DIR)/1.1/build/eco/src LAYOUT=eco PNR_HOOKS=tools/eco_hooks.tcl final gds views

release-1.2: $(RELEASES_DIR)/1.2.commit
	$(RELEASE_MAKE) -C $(RELEASES_DIR)/1.2 release-1.2

# SIGN-OFF
# Each release's own sign-off target in its export. The lock is compared only at the project's root, so in an
# export the lock check is not applicable.
signoff-1.0: $(RELEASES_DIR)/1.0.commit
	$(RELEASE_MAKE) -C $(RELEASES_DIR)/1.0 signoff

signoff-1.1: $(RELEASES_DIR)/1.1.commit
	$(RELEASE_MAKE) -C $(RELEASES_DIR)/1.1 signoff

signoff-1.2: $(RELEASES_DIR)/1.2.commit
	$(RELEASE_MAKE) -C $(RELEASES_DIR)/1.2 signoff

# FROZEN START OF RELEASE 2.0
# Release 2.0 keeps release 1.2's ports, pins and outline, checked against release 1.2's final DEF. Its own
# commit builds that DEF (release 1.0, the release 1.1 ECO, then the release 1.2 ECO), and the DEF must have the
# sum recorded at release 1.2. RELEASE_1_2_DEF may name a DEF built elsewhere, which is then only checked.
RELEASE_1_2_BUILT := $(RELEASES_DIR)/1.2/build/metal/src/build/pnr/final.def
RELEASE_1_2_DEF ?= $(RELEASE_1_2_BUILT)
RELEASE_1_2_SUM := eco/release_1_2.sha256

release-1.2-def: $(RELEASES_DIR)/1.2.commit
	$(RELEASE_MAKE) -C $(RELEASES_DIR)/1.2 metal-final

frozen-start: $(if $(filter $(RELEASE_1_2_BUILT),$(RELEASE_1_2_DEF)),release-1.2-def)
	@test -f $(RELEASE_1_2_DEF) || { echo "frozen start: $(RELEASE_1_2_DEF) is missing" >&2; exit 1; }
	@expected=$$(cut -d ' ' -f 1 $(RELEASE_1_2_SUM)); \
	actual=$$(sha256sum < $(RELEASE_1_2_DEF) | cut -d ' ' -f 1); \
	if [ "$$actual" != "$$expected" ]; then \
	  echo "frozen start: $(RELEASE_1_2_DEF) has sum $$actual, not $$expected as in $(RELEASE_1_2_SUM)" >&2; \
	  exit 1; \
	fi; \
	echo "frozen start: $(RELEASE_1_2_DEF) has release 1.2's sum $$actual"
