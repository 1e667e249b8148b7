# Checks run on every landing

CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_THREADS ?= 4
PLACED_DB ?= build/hdmb/3_3_place_gp.odb

.PHONY: ci ci-function ci-early ci-floorplan ci-b0 check-floorplan check-selftest

# The function checks and the placement share nothing, so .ci/run starts both at once (make -j 2),
# each on CI_THREADS threads.
ci: ci-function ci-early ci-floorplan ci-b0

ci-function:
	signoff run signoff/hdmb.toml -j $(CI_THREADS) --only $(CI_CHECKS) --out build/signoff_ci

# B0 runs on the patched copy and on A0, then B0's function checks, which hold its mutant score
ci-b0:
	$(MAKE) b0_bench b0_selftest b0_design B0_THREADS=$(CI_THREADS)
	signoff run signoff/hdmb_b0.toml -j $(CI_THREADS) --only design,bench,coverage,mutants --out build/signoff_b0_ci

ci-early:
	$(MAKE) place_ci THREADS=$(CI_THREADS)
	signoff run signoff/hdmb.toml -j $(CI_THREADS) --early $(PLACED_DB) --out build/signoff_early

ci-floorplan: ci-early
	$(MAKE) check-floorplan check-selftest
	$(MAKE) check-clocked check-clocked-selftest CLOCKED_DB=$(PLACED_DB)
	$(MAKE) check-macro-gaps-selftest

check-floorplan:
	FLOORPLAN_DB=$(PLACED_DB) openroad -no_init -exit -threads $(CI_THREADS) scripts/check_floorplan.tcl

# Each case damages the placed database in memory and must fail with the message on its first line,
# which the unchanged database must not show.
check-selftest:
	@mkdir -p build/selftest
	@FLOORPLAN_DB=$(PLACED_DB) openroad -no_init -exit scripts/check_floorplan.tcl > build/selftest/unchanged.log 2>&1 || true
	@status=0; \
	for case in tests/cases/*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  if FLOORPLAN_DB=$(PLACED_DB) FLOORPLAN_EDIT=$$case openroad -no_init -exit scripts/check_floorplan.tcl \
	      > build/selftest/$$name.log 2>&1; then \
	    echo "FAIL $$name: the checker passed"; status=1; \
	  elif ! grep -qF -- "$$expect" build/selftest/$$name.log; then \
	    echo "FAIL $$name: no line with '$$expect'"; status=1; \
	  elif grep -qF -- "$$expect" build/selftest/unchanged.log; then \
	    echo "FAIL $$name: '$$expect' shows on the unchanged database too"; status=1; \
	  else \
	    echo "PASS $$name"; \
	  fi; \
	done; \
	exit $$status
