# Scan, reset, spare-cell, Vt and clock checks that sign-off does not make

CHECK_DB ?= build/hdmb/3_5_place_dp.odb
CHECK_CHAINS ?= $(dir $(CHECK_DB))hdmb_scan_chains.txt
CHECKS := build/checks
CLOCKS_DB ?= build/hdmb/4_1_cts.odb
export CLOCKS_DB
CLOCKED_DB ?= build/hdmb/6_final.odb
GAPS_GDS ?= build/hdmb/6_final.gds

.PHONY: checks check-scan check-xreset check-spares check-vt check-clocks check-clocked check-clocked-selftest \
  checks-selftest check-drain-standins check-macro-gaps check-macro-gaps-selftest

checks: check-scan check-xreset check-spares check-vt check-clocks check-clocked

check-scan:
	scripts/check_scan.sh $(CHECK_DB) $(CHECK_CHAINS) $(CHECKS)/scan

check-xreset:
	scripts/check_xreset.sh $(CHECKS)/xreset

check-spares:
	@mkdir -p $(CHECKS)
	SPARES_DB=$(CHECK_DB) SPARES_TAKEN=$(SPARES_TAKEN) SPARES_MAP=$(CHECKS)/spare_map.txt openroad -no_init -exit scripts/check_spares.tcl

check-vt:
	VT_DB=$(CHECK_DB) openroad -no_init -exit scripts/check_vt.tcl

# Both modes run, each in its own session, before the result is given. SPEF_SS, SPEF_TT and SPEF_FF,
# when set, replace the estimated parasitics.
check-clocks:
	@mkdir -p $(CHECKS)/clocks
	@status=0; \
	for mode in func shift; do \
	  INPUT_DB=$(abspath $(CLOCKS_DB)) BUILD_DIR=$(abspath $(CHECKS)/clocks) SDC_FILE=$(abspath constraints/hdmb_$$mode.sdc) CORNERS="ss tt ff" \
	    openroad -threads 4 -no_init -exit scripts/check_clocks.tcl > $(CHECKS)/clocks/$$mode.log 2>&1 || status=1; \
	  grep -E '^(FAIL|note|clocks )' $(CHECKS)/clocks/$$mode.log || tail -5 $(CHECKS)/clocks/$$mode.log; \
	done; \
	exit $$status

# A clock at every register, in both modes, each in its own session at SS
check-clocked:
	@mkdir -p $(CHECKS)/clocked
	@status=0; \
	for mode in func shift; do \
	  INPUT_DB=$(abspath $(CLOCKED_DB)) BUILD_DIR=$(abspath $(CHECKS)/clocked) SDC_FILE=$(abspath constraints/hdmb_$$mode.sdc) \
	    openroad -no_init -exit scripts/check_clocked.tcl > $(CHECKS)/clocked/$$mode.log 2>&1 || status=1; \
	  grep -E '^clocked ' $(CHECKS)/clocked/$$mode.log || tail -5 $(CHECKS)/clocked/$$mode.log; \
	done; \
	exit $$status

# Each case under tests/cases/<check>/ must make its check fail with the message on its first line,
# which the unchanged input must not show.
checks-selftest:
	@status=0; \
	CHECK_DB=$(CHECK_DB) CHECK_CHAINS=$(CHECK_CHAINS) scripts/checks_selftest.sh $(CHECKS)/selftest || status=1; \
	$(MAKE) --no-print-directory check-clocked-selftest CLOCKED_DB=$(CHECK_DB) || status=1; \
	$(MAKE) --no-print-directory check-macro-gaps-selftest || status=1; \
	exit $$status

# A case of the clock check is an SDC of the mode that begins its name (shift_port_case.sdc is a shift
# SDC). The mode's own SDC must pass on the same database.
check-clocked-selftest:
	@mkdir -p $(CHECKS)/clocked_selftest
	@status=0; work=$(abspath $(CHECKS)/clocked_selftest); cases=0; \
	for mode in func shift; do \
	  INPUT_DB=$(abspath $(CLOCKED_DB)) BUILD_DIR=$$work SDC_FILE=$$PWD/constraints/hdmb_$$mode.sdc \
	    openroad -no_init -exit scripts/check_clocked.tcl > $$work/$$mode.log 2>&1 || \
	    { echo "FAIL clocked/$$mode: constraints/hdmb_$$mode.sdc does not pass"; status=1; }; \
	done; \
	for case in tests/cases/clocked/*.sdc; do \
	  [ -f $$case ] || continue; \
	  cases=$$((cases + 1)); name=$$(basename $$case .sdc); mode=$${name%%_*}; \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  if [ ! -f $$work/$$mode.log ]; then \
	    echo "FAIL clocked/$$name: no mode $$mode for this case"; status=1; \
	  elif INPUT_DB=$(abspath $(CLOCKED_DB)) BUILD_DIR=$$work SDC_FILE=$$PWD/$$case \
	      openroad -no_init -exit scripts/check_clocked.tcl > $$work/$$name.log 2>&1; then \
	    echo "FAIL clocked/$$name: the check passed"; status=1; \
	  elif [ -z "$$expect" ] || ! grep -qF -- "$$expect" $$work/$$name.log; then \
	    echo "FAIL clocked/$$name: no line with '$$expect'"; status=1; \
	  elif grep -qF -- "$$expect" $$work/$$mode.log; then \
	    echo "FAIL clocked/$$name: '$$expect' shows with constraints/hdmb_$$mode.sdc too"; status=1; \
	  else \
	    echo "PASS clocked/$$name: $$(grep -F -m1 -- "$$expect" $$work/$$name.log)"; \
	  fi; \
	done; \
	[ $$cases -gt 0 ] || { echo "FAIL clocked: no case in tests/cases/clocked"; status=1; }; \
	exit $$status

# The drain run on copies of the RTL with the drain hold removed, early or late: each copy must fail
check-drain-standins:
	tests/drain/run_standins.sh $(CHECKS)/drain

# M4 end gaps outside the SRAM abstracts. It stands in for sign-off's M4.S.2, which also counts the gaps
# between a pin and a supply stripe of one abstract.
check-macro-gaps:
	$${PYTHON_EXE:-python3} scripts/check_macro_gaps.py $(GAPS_GDS)

# A wire end 30 nm from a stripe end must fail, and a pin gap inside the abstract alone must pass
check-macro-gaps-selftest:
	@mkdir -p $(CHECKS)/macro_gaps
	@$${PYTHON_EXE:-python3} tests/cases/macro_gaps/make_cases.py $(CHECKS)/macro_gaps
	@status=0; \
	if ! $${PYTHON_EXE:-python3} scripts/check_macro_gaps.py $(CHECKS)/macro_gaps/clean.gds > $(CHECKS)/macro_gaps/clean.log 2>&1; then \
	  echo "FAIL macro_gaps/clean: the check failed"; status=1; \
	else \
	  echo "PASS macro_gaps/clean: $$(tail -1 $(CHECKS)/macro_gaps/clean.log)"; \
	fi; \
	if $${PYTHON_EXE:-python3} scripts/check_macro_gaps.py $(CHECKS)/macro_gaps/wire_gap.gds > $(CHECKS)/macro_gaps/wire_gap.log 2>&1; then \
	  echo "FAIL macro_gaps/wire_gap: the check passed"; status=1; \
	elif ! grep -q '^FAIL M4 ends 30 nm apart' $(CHECKS)/macro_gaps/wire_gap.log; then \
	  echo "FAIL macro_gaps/wire_gap: no line with 'FAIL M4 ends 30 nm apart'"; status=1; \
	else \
	  echo "PASS macro_gaps/wire_gap: $$(head -1 $(CHECKS)/macro_gaps/wire_gap.log)"; \
	fi; \
	exit $$status
