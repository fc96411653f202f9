# Sign-off of the whole block

.PHONY: signoff signoff-release model

# Rebuild release 1.1, apply the ECO of release 1.2, then judge the ECO layout
# The release layout must come out identical to release 1.1's before the ECO is applied. The
# sign-off run empties its own folder, and the project's checks run even when it fails, so that
# every miss of a run is listed.
signoff:
	$(MAKE) --no-print-directory final place views
	$(MAKE) --no-print-directory release-check
	$(MAKE) --no-print-directory eco eco-views eco-picture eco-cells-picture
	@status=0; \
	signoff run $(ECO_CONFIG) --out build/signoff/batiste_fst_eco1 || status=1; \
	for check in eco-own-checks eco-floorplan eco-equiv eco-mutants eco-paths eco-lef-check; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "signoff: sign-off run and own checks pass"; else echo "signoff: failures above"; fi; \
	exit $$status

# Judge release 1.1 alone
signoff-release:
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
