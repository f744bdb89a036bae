# ECO SOURCES
# A functional change made as an ECO on the release's routed databases is a patch of rtl/, tb/ and model/, given as
# ECO_PATCH=FILE. Those folders stay as released, so that make still rebuilds the release, and the patch is applied
# to a copy in build/eco/src. Release 1.2 was made so (its patch and targets are in its own commit), and release 2.0
# holds that change in its sources, so the default build runs no ECO.
ECO_PATCH ?=
ECO_SRC := build/eco/src
ECO_COPIED := $(shell find rtl tb model -type f ! -path '*/__pycache__/*' | sort)

$(ECO_SRC)/patched.txt: $(call sums,$(ECO_PATCH) $(ECO_COPIED))
	@test -n "$(ECO_PATCH)" || { echo "FAIL eco-src: give the change as ECO_PATCH=FILE"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)
	patch -p1 -s -f --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	md5sum $(ECO_PATCH) > $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched.txt
