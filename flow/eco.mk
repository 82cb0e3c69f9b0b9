# ============================================================================
# eco.mk : revision B by functional ECO on the routed top
# ============================================================================

# Revision B leaves rtl/ and tb/ as they are. Its changes are patches in
# eco/revb/, applied to a copy in the build folder, and the ECO stage works
# on the routed top that make rebuilds from the frozen scripts.
ECO_DIR      = $(BUILD_DIR)/eco
ECO_SRC      = $(BUILD)/eco/src
ECO_PATCHES  = $(sort $(wildcard eco/revb/*.patch))

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The copy is made again on every call, from rtl/ and tb/ as committed, so
# that it never holds an older patch. The target fails on a patch that does
# not apply exactly.
.PHONY: eco-sources
eco-sources:
	@test -n "$(ECO_PATCHES)" || { echo "eco-sources: no patch in eco/revb"; exit 1; }
	rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	cp -r rtl tb $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	    echo "patch $$patch"; \
	    patch -d $(ECO_SRC).new -p1 --no-backup-if-mismatch -F 0 -s < $$patch || exit 1; \
	done
	@if [ -d $(ECO_SRC) ] && diff -r -q $(ECO_SRC) $(ECO_SRC).new > /dev/null; then \
	    rm -rf $(ECO_SRC).new; echo "eco-sources: $(ECO_SRC) unchanged"; \
	else \
	    rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC); echo "eco-sources: $(ECO_SRC) written"; \
	fi
