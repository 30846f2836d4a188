# Releases 1.1 to 1.6 held to their recorded layouts

RELEASE_DEFAULT_GOAL := $(.DEFAULT_GOAL)

RELEASE_13_RECORD := flow/release/release-1.3.toml
RELEASE_14_RECORD := flow/release/release-1.4.toml
RELEASE_15_RECORD := flow/release/release-1.5.toml
RELEASE_16_RECORD := flow/release/release-1.6.toml

.PHONY: release-1.3-layouts release-1.3-identity release-1.3-identity-fails release-1.4-layouts release-1.4-identity \
	release-1.5-layouts release-1.5-identity release-1.6-layouts release-1.6-identity

# Every final layout of release 1.3, from release 1.1's stages through both ECOs
release-1.3-layouts: gds-engine gds-top eco-engine-final eco-top-final metal-top-final

# The five final DEFs by SHA-256 and their GDS by content; a difference stops the release's sign-off
release-1.3-identity: release-1.3-layouts
	$(PYTHON) flow/release/check_identity.py --record $(RELEASE_13_RECORD) --build $(BUILD)

# The same check on a copy whose release 1.3 top DEF has one wire moved must fail
release-1.3-identity-fails:
	@mkdir -p $(CHECKS)/identity/metal/pyr_top/final
	@for path in $$(grep '^path = ' $(RELEASE_13_RECORD) | cut -d'"' -f2 | sort -u); do \
		mkdir -p $(CHECKS)/identity/$$(dirname $$path); ln -sfn $(CURDIR)/$(BUILD)/$$path $(CHECKS)/identity/$$path; \
	done
	@rm -f $(CHECKS)/identity/metal/pyr_top/final/pyr_top.def
	@sed '0,/NEW M2 ( \([0-9]*\) /s//NEW M2 ( 1\1 /' $(BUILD)/metal/pyr_top/final/pyr_top.def \
		> $(CHECKS)/identity/metal/pyr_top/final/pyr_top.def
	@if $(PYTHON) flow/release/check_identity.py --record $(RELEASE_13_RECORD) --build $(CHECKS)/identity \
		> $(CHECKS)/identity.log 2>&1; then \
		cat $(CHECKS)/identity.log; echo "release-1.3-identity-fails: the changed copy passed"; exit 1; \
	elif grep -q "MISS release 1.3 top def" $(CHECKS)/identity.log; then \
		grep MISS $(CHECKS)/identity.log; echo "release-1.3-identity-fails: the changed copy failed as it must"; \
	else \
		cat $(CHECKS)/identity.log; echo "release-1.3-identity-fails: the check failed for another reason"; exit 1; \
	fi

# Both final layouts of release 1.4, the 1.15 GHz grade, and their digests as a rebuild of its commit recorded them
release-1.4-layouts: grade-top

release-1.4-identity: release-1.4-layouts
	$(PYTHON) flow/release/check_identity.py --record $(RELEASE_14_RECORD) --build $(BUILD)

# Both final layouts of release 1.5, the low-power part
release-1.5-layouts: lp-top

release-1.5-identity: release-1.5-layouts
	$(PYTHON) flow/release/check_identity.py --record $(RELEASE_15_RECORD) --build $(BUILD)

# The derivative's final layout, for the releases after 1.6
release-1.6-layouts: dual-top

release-1.6-identity: release-1.6-layouts
	$(PYTHON) flow/release/check_identity.py --record $(RELEASE_16_RECORD) --build $(BUILD)

.DEFAULT_GOAL := $(RELEASE_DEFAULT_GOAL)
