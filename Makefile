# ----------------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of Grumium-CFC
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
LEVELS  := cfc_bank cfc_codec grumium_cfc
BUILD   ?= build
THREADS ?= 4

export TMPDIR ?= /tmp

.PHONY: all test ci bench early mutants model signoff clean-signoff help

all: help

help:
	@echo "make test      bench, coverage, lock and design checks at every level (the CI test)"
	@echo "make ci        everything CI runs"
	@echo "make model     protocol models (outside CI)"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

test: bench

# Bench and line and branch coverage of every level
bench:
	@set -e; mkdir -p $(BUILD); for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage; \
	done

model: model-messages model-pipeline

mutants:
	signoff run signoff/grumium_cfc.toml --only mutants

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The bench and the bank's flow run side by side. The early sign-off reads the
# bank as placed, and the codec and top as synthesized.
ci:
	$(MAKE) -j 2 ci-function ci-layout
	$(MAKE) ci-early

ci-function:
	$(MAKE) bench
	$(MAKE) own-xreset own-xreset-fails
	$(MAKE) bench-fill-fails
	$(MAKE) bench-board-gap-fails
	$(MAKE) mutants

ci-layout: bank-place bank-check check-floorplan-fails codec-synth top-synth

ci-early:
	signoff run signoff/cfc_bank.toml --early $(BUILD)/cfc_bank/5_place.odb
	signoff run signoff/cfc_codec.toml --early $(BUILD)/cfc_codec/1_synth.v
	signoff run signoff/grumium_cfc.toml --early $(BUILD)/grumium_cfc/1_synth.v

.PHONY: ci-function ci-layout ci-early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level to GDS and views, then the sign-off command at each level and
# the project's own checks. Every run goes on after a failure, and the target
# fails if any of them failed.
signoff: bank-layout codec-layout top-layout
	@failed=""; for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -D build=$(BUILD) || failed="$$failed $$level"; done; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "Not signed off:$$failed"; exit 1; fi

# ----------------------------------------------------------------------------
# Included fragments
# ----------------------------------------------------------------------------

-include model/Makefile.inc
-include flow/Makefile.inc
-include flow/grumium_cfc/rules.mk
-include scripts/Makefile.inc
-include tb/Makefile.inc
-include flow/rev1150.mk
-include flow/handoff.mk
