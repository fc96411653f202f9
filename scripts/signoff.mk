# Sign-off of the whole block

.PHONY: signoff signoff-run model

# Rebuild every result, then judge it
# The sign-off run empties its own folder, and the project's checks run even when it fails, so
# that every miss of a run is listed.
signoff:
	$(MAKE) --no-print-directory final views picture
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/batiste_fst || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	if [ $$status = 0 ]; then echo "signoff: sign-off run and own checks pass"; else echo "signoff: failures above"; fi; \
	exit $$status

# Check the ordering protocol model
# The model runs for minutes, so it stays out of CI.
model:
	bash model/murphi/run.sh
