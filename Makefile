# TCC block: build, checks and sign-off

PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
CONFIG := signoff/tcc.toml

.PHONY: all test ci model-test cases-check front early-all signoff clean

all: place

include tools/tools.mk
include tools/verify.mk

# Model and generated cases
model-test:
	$(PYTHON) -m pytest -q model

cases-check:
	rm -rf build/cases-check
	mkdir -p build/cases-check
	$(PYTHON) model/make_cases.py --output build/cases-check
	diff -r tests/cases build/cases-check

# Sign-off groups that need only the sources
front:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j 4

# What CI runs on every landing
TEST_STEPS := model-test cases-check front xcheck place check-floorplan scan-sim equivalence early

test: $(TEST_STEPS)
	@echo "ci: $(words $(TEST_STEPS)) passed, 0 failed"

ci: test

# Full sign-off from a clean build
signoff: route
	$(SIGNOFF) run $(CONFIG)

clean:
	rm -rf build/*
