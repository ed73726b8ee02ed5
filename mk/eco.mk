# RELEASE 1.2 ECO: CAPTURE STRIDE
# Release 1.1's RTL, testbench and model stay as they are, so that make rebuilds its
# top. The ECO's changes are patches in eco/capture_stride, applied here to a copy.
ECO_SOURCES := build/eco/capture_stride
ECO_PATCHES := $(sort $(wildcard eco/capture_stride/*.patch))

.PHONY: eco-sources
eco-sources:
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCES) -p1 -f -s --no-backup-if-mismatch < $$patch || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
