# ==============================================================================
# dosemax.mk : release 1.1, the DOSEMAX ECO on the release 1.0 database
# ==============================================================================

DOSEMAX_WORK    := build/dosemax
DOSEMAX_SRC     := $(DOSEMAX_WORK)/src
DOSEMAX_PATCHES := eco/dosemax/rtl.patch eco/dosemax/tb.patch

.PHONY: dosemax-sources

# ==============================================================================
# Patched sources
# ==============================================================================

# The released rtl/ and tb/ stay as they are; the patches apply to a copy.
dosemax-sources:
	rm -rf $(DOSEMAX_SRC)
	mkdir -p $(DOSEMAX_SRC)
	cp -r rtl tb $(DOSEMAX_SRC)/
	@for patch in $(DOSEMAX_PATCHES); do \
	  if [ -s $$patch ]; then \
	    patch -d $(DOSEMAX_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	  else \
	    echo "dosemax-sources: $$patch missing or empty" >&2; exit 1; \
	  fi; \
	done
	@echo "dosemax-sources: $(DOSEMAX_SRC) patched"
