# ============================================================================
# release.mk
# Sources and bank rebuild of release 1.1
# ============================================================================

# The released sources come from the commit itself, never from a working
# tree, so uncommitted changes cannot reach them.
RELEASE11_COMMIT     := f42a94f
RELEASE11_DIR        := $(BUILD)/release11
RELEASE11_SRC        := $(RELEASE11_DIR)/src
RELEASE11_BUILD      := $(RELEASE11_DIR)/build
RELEASE11_THREADS    := 8
RELEASE11_BANK_DEF   := $(RELEASE11_BUILD)/btb_bank/final.def
RELEASE11_BANK_SHA   := 6b8151017a79bd02437b4165e44a53a91a9f9fbec07dfaea6928342e5ca694fa

# Bank sources of the release, in the order of its own level settings
RELEASE11_BANK_FILES  = $(RELEASE11_SRC)/$(RTL_PACKAGE) \
                        $(filter-out %/$(notdir $(RTL_PACKAGE)),$(wildcard $(RELEASE11_SRC)/rtl/common/*.sv)) \
                        $(wildcard $(RELEASE11_SRC)/rtl/bank/*.sv)

.PHONY: release11-src release11-bank

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# A shallow clone lacks the commit, and the target stops there. The tree is
# unpacked afresh on every call and replaces the old one only where the two
# differ, so that a run reading the old tree is not disturbed.
release11-src:
	@git cat-file -e $(RELEASE11_COMMIT)^{commit} 2>/dev/null \
	  || { echo "release11-src: commit $(RELEASE11_COMMIT) is not in this clone's history"; exit 1; }
	@rm -rf $(RELEASE11_SRC).new
	@mkdir -p $(RELEASE11_SRC).new
	git archive --format=tar $(RELEASE11_COMMIT) | tar -x -C $(RELEASE11_SRC).new
	@if diff -rq $(RELEASE11_SRC).new $(RELEASE11_SRC) > /dev/null 2>&1; then \
	  rm -rf $(RELEASE11_SRC).new; \
	else \
	  rm -rf $(RELEASE11_SRC); mv $(RELEASE11_SRC).new $(RELEASE11_SRC); \
	fi
	@echo "release11-src: commit $$(git rev-parse $(RELEASE11_COMMIT)) in $(RELEASE11_SRC)"

# ----------------------------------------------------------------------------
# Bank rebuild
# ----------------------------------------------------------------------------

# The released Makefile runs in its own tree with a build folder of its
# own. MAKEFLAGS is cleared so that no variable given to this make reaches
# the released one.
release11-bank: release11-src
	@mkdir -p $(RELEASE11_BUILD)
	cd $(RELEASE11_SRC) && MAKEFLAGS= $(MAKE) --no-print-directory \
	  BUILD=$(abspath $(RELEASE11_BUILD)) THREADS=$(RELEASE11_THREADS) final-btb_bank
	@test -f $(RELEASE11_BANK_DEF) || { echo "release11-bank: no $(RELEASE11_BANK_DEF)"; exit 1; }
	@sha=$$(sha256sum $(RELEASE11_BANK_DEF) | cut -d ' ' -f 1); \
	if [ "$$sha" != "$(RELEASE11_BANK_SHA)" ]; then \
	  echo "release11-bank: $(RELEASE11_BANK_DEF) has SHA-256 $$sha, the release gave $(RELEASE11_BANK_SHA)"; exit 1; \
	fi; \
	echo "release11-bank: $(RELEASE11_BANK_DEF) matches the release, SHA-256 $$sha"
