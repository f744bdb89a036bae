# ECO SOURCES
# Release 1.2 changes the RTL and the bench by eco/refresh_postpone_2.patch. rtl/, tb/ and model/ stay as released,
# so that make still rebuilds release 1.1, and the patch is applied to a copy in build/eco/src.
ECO_PATCH := eco/refresh_postpone_2.patch
ECO_SRC := build/eco/src
ECO_COPIED := $(shell find rtl tb model -type f ! -path '*/__pycache__/*' | sort)

$(ECO_SRC)/patched.txt: $(call sums,$(ECO_PATCH) $(ECO_COPIED))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)
	patch -p1 -s -f --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	md5sum $(ECO_PATCH) > $@

.PHONY: eco-src eco-test-on-release-1.1
eco-src: $(ECO_SRC)/patched.txt

# RELEASE 1.1 AGAINST THE NEW BENCH
# The patched bench and model run with release 1.1's RTL, through sign-off's bench alone. The directed run must fail
# on its own check and on the DRAM model's refresh window, or the bench would not tell the two releases apart.
ECO_OLD := build/eco/release_1.1
ECO_OLD_OUT ?= $(ECO_OLD)/signoff
ECO_OLD_MESSAGES := 'CHECK refresh_claims_after_postponement FAIL' 'refresh of bank 15 due at cycle [0-9]* closed the bank' \
  'refresh of bank 15 due at cycle [0-9]* still not sent after 2 intervals' 'bank 15 not refreshed for [0-9]* cycles'

eco-test-on-release-1.1: $(ECO_SRC)/patched.txt
	rm -rf $(ECO_OLD)
	mkdir -p $(ECO_OLD)/src
	cp --parents $(filter rtl/%,$(ECO_COPIED)) $(ECO_OLD)/src
	cp -r $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_OLD)/src
	python3 -c 'import json; \
	  design = json.load(open("designs/vsc_vault_eco.json")); \
	  old = lambda files: [name.replace("$(ECO_SRC)/", "$(ECO_OLD)/src/") for name in files]; \
	  design["files"] = old(design["files"]); \
	  design["bench"]["files"] = old(design["bench"]["files"]); \
	  design["model"] = old([design["model"]])[0]; \
	  design["bench"]["plusargs"] = ["+test=refresh_postpone"]; \
	  json.dump(design, open("$(ECO_OLD)/vsc_vault.json", "w"), indent=2)'
	printf 'include = "signoff/vsc_vault.limits.toml"\ndesign = "$(ECO_OLD)/vsc_vault.json"\n' > $(ECO_OLD)/release_1_1_bench.toml
	if signoff run $(ECO_OLD)/release_1_1_bench.toml --only bench --out $(ECO_OLD_OUT) > $(ECO_OLD)/signoff.log 2>&1; then \
	  tail -n 5 $(ECO_OLD)/signoff.log; \
	  echo "FAIL eco-test-on-release-1.1: the new bench passed release 1.1's RTL"; exit 1; \
	fi
	@log=$(ECO_OLD_OUT)/bench/run.test=refresh_postpone.log; \
	grep -q '^SIGNOFF FAIL' $(ECO_OLD)/signoff.log || { tail -n 5 $(ECO_OLD)/signoff.log; echo "FAIL eco-test-on-release-1.1: no bench verdict"; exit 1; }; \
	for message in $(ECO_OLD_MESSAGES); do \
	  grep -m 1 -e "$$message" $$log || { echo "FAIL eco-test-on-release-1.1: no line matches '$$message'"; exit 1; }; \
	done; \
	grep -m 1 '^BENCH FAIL' $$log; \
	echo "PASS eco-test-on-release-1.1: release 1.1's RTL fails the directed run"
