# Sign-off of the whole block

.PHONY: signoff release-check model

RELEASE_SUMS = runs/release_4.2.sha256

# Build the layout and its views, then judge them in both grades
# Each sign-off run empties its own folder, and the project's checks run even when one fails, so
# that every miss of a run is listed. The runs go one after the other, since two at once need
# more memory than the machine has.
signoff:
	$(MAKE) --no-print-directory final place views picture spare-picture
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/batiste_fst || status=1; \
	signoff run $(SIGNOFF_FAST_CONFIG) --out build/signoff/batiste_fst_fast || status=1; \
	for check in own-checks read-hold latency-crossing floorplan-final release-check; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "signoff: sign-off run and own checks pass"; else echo "signoff: failures above"; fi; \
	exit $$status

# Compare the rebuilt netlist and final DEF with the release sums
# The rebuild must equal the released netlist and DEF in every byte. The sums are written when
# the release is made, so until then the check fails on the missing file.
release-check: $(SYNTH_DIR)/$(TOP).v $(FINAL)/$(TOP).def
	@test -f $(RELEASE_SUMS) || { echo "release-check: FAIL, the sums file $(RELEASE_SUMS) is missing"; exit 1; }
	sha256sum --check $(RELEASE_SUMS)

# Check the ordering protocol model
# The model runs for minutes, so it stays out of CI.
model:
	bash model/murphi/run.sh
