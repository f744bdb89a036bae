# MURPHI MODELS AND REFERENCE MODEL
# Outside CI. rumur comes from the Debian package of that name.

MODEL_BUILD := build/models
MODEL_RUMUR := rumur --threads 4 --deadlock-detection stuck
MODEL_CC := gcc -O2 -mcx16
MODEL_TIMEOUT := 300

# The vault model runs whole with two queue entries, then with three entries
# and no scrubber, which at three entries would pass five minutes.
MODEL_RUNS := vsc_link vsc_vault vsc_vault_three

$(MODEL_BUILD)/vsc_link.m: model/murphi/vsc_link.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/vsc_vault.m: model/murphi/vsc_vault.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/vsc_vault_three.m: model/murphi/vsc_vault.m
	@mkdir -p $(@D)
	sed -e 's/^  ENTRIES: 2;/  ENTRIES: 3;/' -e 's/^  LABELS: 5;/  LABELS: 6;/' -e 's/^  SCRUB: true;/  SCRUB: false;/' $< > $@
	test "$$(grep -c -e '^  ENTRIES: 3;' -e '^  LABELS: 6;' -e '^  SCRUB: false;' $@)" = 3

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# A run passes only on the verifier's own verdict. A time-out, a crash or a
# missing verdict fails like an error trace.
.PHONY: model model-mutants
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.verifier)
	for run in $(MODEL_RUNS); do \
	  log=$(MODEL_BUILD)/$$run.log; \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$run.verifier > $$log || status=$$?; \
	  echo "$$run: exit $$status, $$(( $$(date +%s) - start )) s, $$(grep -m1 ' states, ' $$log | sed 's/^[[:space:]]*//')"; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    grep -A3 'error trace for' $$log || tail -5 $$log; \
	    exit 1; \
	  fi; \
	done
	python3 model/vsc_model.py selftest

model-mutants:
	python3 model/murphi/mutants.py --out $(MODEL_BUILD)/mutants --threads 4 --timeout $(MODEL_TIMEOUT)
