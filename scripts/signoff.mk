# Sign-off of the whole block

.PHONY: signoff signoff-2.0 release-check model

RELEASE_SUMS = runs/release_2.0.sha256

# Build release 2.1 and judge it
# Release 2.0 is rebuilt and compared with its sums first, since release 2.1 is a change of its
# metal only (scripts/eco2.mk). The sign-off run empties its own folder, and the project's checks
# run even when it fails, so that every miss of a run is listed.
signoff:
	$(MAKE) --no-print-directory final place views release-check
	$(MAKE) --no-print-directory eco2-src eco2-synth eco2 eco2-views eco2-picture
	@status=0; \
	signoff run $(ECO2_CONFIG) --out build/signoff/batiste_fst_eco2 || status=1; \
	for check in eco2-own-checks eco2-floorplan eco2-masks eco2-equiv eco2-lef-check; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "signoff: sign-off run and own checks pass"; else echo "signoff: failures above"; fi; \
	exit $$status

# Release 2.0 alone, as its commit d9829e7 signs it off
signoff-2.0:
	$(MAKE) --no-print-directory final place views picture spare-picture
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/batiste_fst || status=1; \
	for check in own-checks floorplan-final release-check; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "signoff-2.0: sign-off run and own checks pass"; else echo "signoff-2.0: failures above"; fi; \
	exit $$status

# Compare the rebuilt netlist and final DEF with the release's
# A metal-only change starts from these two files, so a rebuild that differs in any byte is not
# the released base.
release-check: $(SYNTH_DIR)/$(TOP).v $(FINAL)/$(TOP).def
	sha256sum --check $(RELEASE_SUMS)

# Check the ordering protocol model
# The model runs for minutes, so it stays out of CI.
model:
	bash model/murphi/run.sh
