# Earlier releases, rebuilt from their commits
#
# 'make release-build-1.0', 'make release-build-1.1', 'make release-build-2.0' or 'make release-build-2.1' extracts the release's commit into
# build/releases/<release>/ and runs that commit's own Makefile there on its layout targets, so
# that the layouts come from the release's own sources, constraints and flow. The extracted tree is
# kept while the commit is the same, and its own content stamps decide which stages are redone.
# 'make release-layouts-<release>' then compares the final DEFs with the checksums that the release's
# sign-off run recorded (releases/<release>.sha256).

RELEASES := $(BUILD)/releases
RELEASE_COMMIT_1.0 := 30f9ed2
RELEASE_COMMIT_1.1 := fe2e02f
RELEASE_TARGETS_1.0 := final-station_queue final-readout_router
RELEASE_TARGETS_1.1 := final-station_queue final-readout_router final-eco1
RELEASE_COMMIT_2.0 := cf4dde9
RELEASE_TARGETS_2.0 := final-station_queue final-readout_router
RELEASE_COMMIT_2.1 := d3a183e
RELEASE_TARGETS_2.1 := final-station_queue final-readout_router final-eco2
RELEASE_NAMES := 1.0 1.1 2.0 2.1

.PHONY: $(foreach release,$(RELEASE_NAMES),release-build-$(release) release-layouts-$(release) release-src-$(release)) \
	release-layouts-cases

# Extract a release's commit unless the same commit is already there, build its layouts with its
# own Makefile, and compare its final DEFs with its recorded checksums
#
# Argument: release.
define release_rules
release-src-$(1):
	@commit=$$$$(git rev-parse --verify '$(RELEASE_COMMIT_$(1))^{commit}') || exit 1; \
	if test "$$$$(cat $(RELEASES)/$(1)/.commit 2>/dev/null)" != "$$$$commit"; then \
		echo "release $(1): extracting commit $$$$commit into $(RELEASES)/$(1)"; \
		rm -rf $(RELEASES)/$(1) && mkdir -p $(RELEASES)/$(1) && \
		git archive "$$$$commit" | tar -x -C $(RELEASES)/$(1) && echo "$$$$commit" > $(RELEASES)/$(1)/.commit; \
	fi

release-build-$(1): release-src-$(1)
	$$(MAKE) -C $(RELEASES)/$(1) --no-print-directory $(RELEASE_TARGETS_$(1))

release-layouts-$(1): release-build-$(1)
	@cd $(RELEASES)/$(1) && sha256sum --check $(CURDIR)/releases/$(1).sha256 \
		|| { echo "release-layouts-$(1): FAIL, a layout differs from release $(1)"; exit 1; }
	@echo "release-layouts-$(1): PASS, every final DEF equals release $(1)'s"
endef

$(foreach release,$(RELEASE_NAMES),$(eval $(call release_rules,$(release))))

# Show that the comparison fails on a DEF with one placement changed
release-layouts-cases:
	@test -f $(RELEASES)/1.1/build/readout_router/final.def || { echo "release-layouts-cases: build release 1.1 first"; exit 1; }
	@mkdir -p $(RELEASES)/cases/build/readout_router
	@sed '0,/ PLACED ( \([0-9]*\) /s// PLACED ( 1\1 /' $(RELEASES)/1.1/build/readout_router/final.def \
		> $(RELEASES)/cases/build/readout_router/final.def
	@if (cd $(RELEASES)/cases && grep ' build/readout_router/final.def' $(CURDIR)/releases/1.1.sha256 | sha256sum --check) \
		> $(RELEASES)/cases/compare.txt 2>&1; then \
		echo "release-layouts-cases: the comparison passed a moved cell"; exit 1; \
	elif grep -q "FAILED" $(RELEASES)/cases/compare.txt; then \
		echo "release-layouts-cases: the comparison failed on a moved cell, as it must"; \
	else \
		echo "release-layouts-cases: the comparison failed for another reason"; cat $(RELEASES)/cases/compare.txt; exit 1; \
	fi
