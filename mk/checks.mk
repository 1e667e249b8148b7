# Scan, reset, spare-cell and Vt checks that sign-off does not make

CHECK_DB ?= build/hdmb/3_5_place_dp.odb
CHECK_CHAINS ?= $(dir $(CHECK_DB))hdmb_scan_chains.txt
CHECKS := build/checks

.PHONY: checks check-scan check-xreset check-spares check-vt checks-selftest

checks: check-scan check-xreset check-spares check-vt

check-scan:
	scripts/check_scan.sh $(CHECK_DB) $(CHECK_CHAINS) $(CHECKS)/scan

check-xreset:
	scripts/check_xreset.sh $(CHECKS)/xreset

check-spares:
	@mkdir -p $(CHECKS)
	SPARES_DB=$(CHECK_DB) SPARES_MAP=$(CHECKS)/spare_map.txt openroad -no_init -exit scripts/check_spares.tcl

check-vt:
	VT_DB=$(CHECK_DB) openroad -no_init -exit scripts/check_vt.tcl

# Each case under tests/cases/<check>/ must make its check fail with the message on its first line,
# which the unchanged input must not show.
checks-selftest:
	CHECK_DB=$(CHECK_DB) CHECK_CHAINS=$(CHECK_CHAINS) scripts/checks_selftest.sh $(CHECKS)/selftest
