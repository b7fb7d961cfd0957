# Release 1.1: a functional ECO on release 1.0's final database

ECO_OUT := build/eco
ECO_SRC := $(ECO_OUT)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/bench.patch eco/checks.patch eco/model.patch)

.PHONY: eco-src

# Copy the sources and apply the release 1.1 patches. The copy is made afresh each time, so that a
# patch that no longer applies stops the build.
eco-src:
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	@cp -r rtl tb checks model $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$patch"; \
	  patch -s -p1 -d $(ECO_SRC).new --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@if [ -d $(ECO_SRC) ] && diff -r -q $(ECO_SRC) $(ECO_SRC).new > /dev/null; then \
	  rm -rf $(ECO_SRC).new; echo "eco-src: $(ECO_SRC) unchanged"; \
	else \
	  rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC) && echo "eco-src: wrote $(ECO_SRC)"; \
	fi
