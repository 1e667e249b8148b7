# Scan, reset, spare-cell and Vt checks that sign-off does not make

CHECK_DB ?= build/hdmb/3_5_place_dp.odb
CHECK_CHAINS ?= $(dir $(CHECK_DB))hdmb_scan_chains.txt
CHECKS := build/checks
CLOCKS_DB ?= build/hdmb/4_1_cts.odb
export CLOCKS_DB

.PHONY: checks check-scan check-xreset check-spares check-vt check-clocks checks-selftest check-drain-standins

checks: check-scan check-xreset check-spares check-vt check-clocks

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

# Each case under tests/cases/<check>/ must make its check fail with the message on its first line,
# which the unchanged input must not show.
checks-selftest:
	CHECK_DB=$(CHECK_DB) CHECK_CHAINS=$(CHECK_CHAINS) scripts/checks_selftest.sh $(CHECKS)/selftest

# The drain run on copies of the RTL with the drain hold removed, early or late: each copy must fail
check-drain-standins:
	tests/drain/run_standins.sh $(CHECKS)/drain
