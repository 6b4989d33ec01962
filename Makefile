# make            every level from RTL to GDS, then the whole sign-off
#                 (make RELEASE=1: the sign-off runs with the release bars,
#                 against the committed record of their figures)
# make ci         the checks of every landing (the README's test command)
# make model      the Murphi models (outside CI)
# make units      cells of each unit at synthesis, both levels
# make handoff    views, layouts, netlists, parasitics, constraints and power-virus
#                 activity of both routed levels for integration, in build/handoff
# make throughput header-rate workloads over seeds 1 to 8, table in build/throughput
# make throughput-spread  every header-rate workload over seeds 1 to 1000, in build/throughput_spread

THREADS ?= 8
SIGNOFF := signoff run
OUT := build/signoff

.PHONY: all ci model lane engine picture bumps signoff signoff-lane signoff-engine checks units
.PHONY: ci-lane-function ci-engine-function ci-lane ci-engine

all: signoff picture
	@$(VERDICTS_CHECK)

model:
	$(MAKE) -C model

# cells of each unit at synthesis
units:
	$(MAKE) -C flow/lane units
	$(MAKE) -C flow/engine units

# layouts; the engine reads the lane's views
lane:
	$(MAKE) -C flow/lane THREADS=$(THREADS) final views

engine: lane
	$(MAKE) -C flow/engine THREADS=$(THREADS) all

# pictures of both routed levels for the README
picture: lane engine
	klayout -zz -r scripts/layout_picture.py -rd gds=build/lane/final/6_final.gds -rd picture=runs/lane_layout.png
	klayout -zz -r scripts/layout_picture.py -rd gds=build/engine_flow/final/6_final.gds -rd picture=runs/engine_layout.png -rd above=79
	klayout -zz -r scripts/overview_picture.py -rd def=build/engine_flow/final/6_final.def -rd block_def=build/lane/final/6_final.def -rd lef=build/lane/views/match_lane.lef -rd picture=runs/engine_overview.png

# the supply bumps as the engine's power sources; sign-off reads the committed
# copy, which must be what the routed engine gives
bumps: engine
	cd build/engine_flow/final && python3 $(CURDIR)/scripts/bumps.py 6_final.def -o bumps.toml
	diff build/engine_flow/final/bumps.toml signoff/engine_bumps.toml

# whole sign-off, lane first since the engine needs its verdict, each run
# recording its figures in runs/signoff.csv, or with RELEASE=1 held to the
# release bars, which compare the figures with that record and so may not
# write it; then the project's own checks of
# the targets that sign-off does not measure. A level that does not pass is
# noted in build/verdicts and fails make at the end, so that one run gives the
# figures of every check
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_FLAGS := -j $(SIGNOFF_JOBS) $(if $(RELEASE),--release,--record)
VERDICTS := build/verdicts
VERDICTS_CHECK = if ls $(VERDICTS)/*.failed >/dev/null 2>&1; then cat $(VERDICTS)/*.failed; exit 1; fi

signoff: signoff-engine checks
	@$(VERDICTS_CHECK)

signoff-lane: lane
	@mkdir -p $(VERDICTS)
	rm -f $(VERDICTS)/lane.failed
	$(SIGNOFF) signoff/lane.toml $(SIGNOFF_FLAGS) || echo "lane: sign-off did not pass" > $(VERDICTS)/lane.failed

signoff-engine: signoff-lane engine bumps
	rm -f $(VERDICTS)/engine.failed
	$(SIGNOFF) signoff/engine.toml $(SIGNOFF_FLAGS) || echo "engine: sign-off did not pass" > $(VERDICTS)/engine.failed

# scan shift, four-state reset and the scan_en tree of both routed levels, and
# SLVT share, floorplan, flat timing, flat clock and IR maps; -k runs every
# report past a miss, and make still fails on any
checks: signoff-engine
	$(MAKE) -k -C flow/lane THREADS=$(THREADS) scan-shift four-state scan-enable targets
	$(MAKE) -k -C flow/engine THREADS=$(THREADS) scan-shift four-state scan-enable targets

# continuous integration: function checks with coverage and mutants, the claim order check, the
# extra cases of the bench, the lane
# through global placement with its floorplan check, equivalence and early
# checks, the netlist tests' own bad cases, and the engine's early checks on
# its netlist, side by side
ci:
	$(MAKE) -j4 ci-lane-function ci-engine-function ci-lane ci-engine claim-order extra-cases

ci-lane-function:
	$(SIGNOFF) signoff/lane.toml --only lock,design,bench,coverage,mutants --out $(OUT)/ci-lane-function -j 4

ci-engine-function:
	$(SIGNOFF) signoff/engine.toml --only lock,design,bench,coverage,mutants --out $(OUT)/ci-engine-function -j 4

ci-lane:
	$(MAKE) -j1 -C flow/lane THREADS=6 check equiv early sim-cases

ci-engine:
	$(MAKE) -j1 -C flow/engine THREADS=2 early

# the claim order check reads the claims unit and the lanes' commit queues, which sign-off's bench
# may not reach, so it stands in the statistics build of the bench, run over the engine's whole run
# list; CLAIM_ORDER_RTL=folder builds it on another copy of rtl/, such as a mutant, and
# CLAIM_ORDER_FILES=list takes another file list, whose rtl/ paths then point into that folder
CLAIM_ORDER := build/claim_order
CLAIM_ORDER_RTL := rtl
CLAIM_ORDER_FILES := tb/files.f
.PHONY: claim-order
claim-order:
	rm -rf $(CLAIM_ORDER)
	mkdir -p $(CLAIM_ORDER)
	test -f $(CLAIM_ORDER_RTL)/engine/claims_unit.sv || { echo "claim order: no RTL in $(CLAIM_ORDER_RTL)"; exit 1; }
	sed 's#^rtl/#$(patsubst %/,%,$(CLAIM_ORDER_RTL))/#' $(CLAIM_ORDER_FILES) > $(CLAIM_ORDER)/files.f
	verilator --binary --timing -Wno-fatal +define+TME_BENCH_PROBES -f $(CLAIM_ORDER)/files.f --top-module tme_tb \
	  -Mdir $(CLAIM_ORDER)/obj -o tb -j 2 > $(CLAIM_ORDER)/build.log 2>&1 || { tail -20 $(CLAIM_ORDER)/build.log; exit 1; }
	scripts/claim_order.sh $(CLAIM_ORDER)/obj/tb $(CLAIM_ORDER)/runs 2

# handoff to integration from the routed levels, which it only reads, so it runs
# after make engine; the engine's views are read back against its flat timing
HANDOFF_THREADS ?= 4
.PHONY: handoff handoff-cases
handoff: handoff-cases
	$(MAKE) -f tools/handoff.mk LEVEL=lane THREADS=$(HANDOFF_THREADS)
	$(MAKE) -f tools/handoff.mk LEVEL=engine THREADS=$(HANDOFF_THREADS)

handoff-cases:
	$(MAKE) -f tools/handoff.mk readback-cases activity-cases

# the extra cases of tb/tme_extra_cases.sv, built with TME_EXTRA_CASES; sign-off's bench builds without
# them. Fails unless the run's last line before the simulator's own report is BENCH PASS
EXTRA_CASES := build/extra_cases
.PHONY: extra-cases
extra-cases:
	rm -rf $(EXTRA_CASES)
	mkdir -p $(EXTRA_CASES)
	verilator --binary --timing -Wno-fatal +define+TME_EXTRA_CASES -f tb/files.f --top-module tme_tb \
	  -Mdir $(EXTRA_CASES)/obj -o tb -j 2 > $(EXTRA_CASES)/build.log 2>&1 || { tail -20 $(EXTRA_CASES)/build.log; exit 1; }
	timeout 600 $(EXTRA_CASES)/obj/tb +test=extra_claims +period_ns=1.111 > $(EXTRA_CASES)/extra_claims.log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $(EXTRA_CASES)/extra_claims.log | tail -1); \
	  grep -m5 '^ERROR' $(EXTRA_CASES)/extra_claims.log; \
	  echo "extra_claims: exit $$status, last line: $$last"; \
	  test $$status -eq 0 && test "$$last" = "BENCH PASS"

# every header-rate workload over seeds 1 to 8; fails on a failed run, a missing
# figure or a held workload over the goal
THROUGHPUT := build/throughput
THROUGHPUT_JOBS ?= 3
.PHONY: throughput
throughput:
	mkdir -p $(THROUGHPUT)
	verilator --binary --timing -Wno-fatal -f tb/files.f --top-module tme_tb -Mdir $(THROUGHPUT)/obj -o tb -j $(THROUGHPUT_JOBS)
	python3 scripts/throughput_table.py --bench $(THROUGHPUT)/obj/tb --out $(THROUGHPUT) --seeds 1-8 --jobs $(THROUGHPUT_JOBS)

# the spread of every workload over many more seeds than the goal counts; the
# figures that runs stay within are set from it
THROUGHPUT_SPREAD := build/throughput_spread
THROUGHPUT_SPREAD_SEEDS ?= 1-1000
THROUGHPUT_SPREAD_WORKLOADS ?=
.PHONY: throughput-spread
throughput-spread:
	mkdir -p $(THROUGHPUT_SPREAD)
	verilator --binary --timing -Wno-fatal -f tb/files.f --top-module tme_tb -Mdir $(THROUGHPUT_SPREAD)/obj -o tb -j $(THROUGHPUT_JOBS)
	python3 scripts/throughput_table.py --bench $(THROUGHPUT_SPREAD)/obj/tb --out $(THROUGHPUT_SPREAD) \
	  --seeds $(THROUGHPUT_SPREAD_SEEDS) $(if $(THROUGHPUT_SPREAD_WORKLOADS),--workloads $(THROUGHPUT_SPREAD_WORKLOADS)) --jobs $(THROUGHPUT_JOBS)
