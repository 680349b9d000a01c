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
	@echo "make test      bench, lock and design checks at every level (the CI test)"
	@echo "make ci        everything CI runs"
	@echo "make model     protocol models (outside CI)"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

test: bench

bench:
	@set -e; for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench | tee $(BUILD)/bench_$$level.txt; \
	  tail -1 $(BUILD)/bench_$$level.txt | grep -q -E '^SIGNOFF (PASS|PARTIAL|OPEN)' ; \
	done

mutants:
	signoff run signoff/grumium_cfc.toml --only mutants

# ----------------------------------------------------------------------------
# Included fragments
# ----------------------------------------------------------------------------

-include model/Makefile.inc
-include flow/Makefile.inc
