# B0 metal-only respin: the RTL, model and testbench patches applied to a copy, and its runs

B0 := build/b0
B0_SRC := $(B0)/src
B0_PATCHES := eco/b0_change1.patch eco/b0_change2.patch eco/b0_model.patch eco/b0_tb.patch
B0_THREADS ?= 4
export B0_THREADS

.PHONY: b0_rtl b0_bench b0_selftest

# A hunk that does not apply exactly fails the target, so a patch that no longer fits is rebased by hand.
b0_rtl:
	rm -rf $(B0_SRC)
	mkdir -p $(B0_SRC)/model
	cp -r rtl tb $(B0_SRC)/
	cp model/hdmb_ref.sv $(B0_SRC)/model/
	cp eco/hdmb_tb_b0.svh $(B0_SRC)/tb/
	for patch in $(B0_PATCHES); do \
	  patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d $(B0_SRC) < $$patch || exit 1; \
	done

# B0 directed runs and the A0 runs whose expected results B0 keeps, on the patched RTL
b0_bench: b0_rtl
	eco/b0_bench.sh $(B0)/bench $(B0_SRC) $(B0_SRC)/rtl <(cat eco/b0_runs.txt eco/b0_a0_runs.txt) pass

# The B0 directed runs on the unpatched A0 RTL, where each must fail
b0_selftest: b0_rtl
	eco/b0_bench.sh $(B0)/selftest $(B0_SRC) rtl eco/b0_runs.txt fail
