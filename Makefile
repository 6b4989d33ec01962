# make            every level from RTL to GDS, then the whole sign-off
# make ci         the checks of every landing (the README's test command)
# make model      the Murphi models (outside CI)

THREADS ?= 8
SIGNOFF := signoff run
OUT := build/signoff

.PHONY: all ci model lane engine signoff signoff-lane signoff-engine
.PHONY: ci-function ci-lane ci-engine

all: signoff

model:
	$(MAKE) -C model

# layouts; the engine reads the lane's views
lane:
	$(MAKE) -C flow/lane THREADS=$(THREADS) final views

engine: lane
	$(MAKE) -C flow/engine THREADS=$(THREADS) all

# whole sign-off, lane first since the engine needs its verdict
signoff: signoff-engine

signoff-lane: lane
	$(SIGNOFF) signoff/lane.toml -j $(THREADS)

signoff-engine: signoff-lane engine
	$(SIGNOFF) signoff/engine.toml -j $(THREADS)

# continuous integration: function checks, the lane through global placement
# with its floorplan check, equivalence and early checks, and the engine's
# early checks on its netlist, side by side
ci:
	$(MAKE) -j3 ci-function ci-lane ci-engine

ci-function:
	$(SIGNOFF) signoff/lane.toml --only lock,design,bench,mutants --out $(OUT)/ci-lane-function -j 5
	$(SIGNOFF) signoff/engine.toml --only lock,design,bench,mutants --out $(OUT)/ci-engine-function -j 5

ci-lane:
	$(MAKE) -j1 -C flow/lane THREADS=6 check equiv early

ci-engine:
	$(MAKE) -j1 -C flow/engine THREADS=2 early
