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

# B0 layout
# The ECO runs on the A0 final database of the same build unless A0_DB names another. Patched RTL,
# resynthesis and the ECO each rerun only when the hash of their inputs or settings changes.
A0_DB ?= $(BUILD)/6_final.odb
A0_GDS ?= $(basename $(A0_DB)).gds
B0_LAYOUT := $(B0)/hdmb
B0_RTL_FILES = $(addprefix $(B0_SRC)/,$(RTL_FILES))
B0_ECO := flow/b0_eco.tcl flow/b0_change1.tcl flow/b0_change2.tcl flow/held_route.tcl flow/landings.tcl flow/lists.tcl flow/setup.tcl $(SDC)

.PHONY: b0_synth b0_design b0_layout b0_timing b0_checks b0_checks_selftest

$(B0) $(B0_LAYOUT):
	mkdir -p $@

define b0_stamp
$(B0)/.$(1).hash: $(3) FORCE | $(B0)
	@{ sha256sum $(2); echo '$(4)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call b0_stamp,synth,$(B0_RTL_FILES) flow/synth.tcl,b0_rtl,$(SYNTH_VT) $(CLOCK_PERIOD) $(TOP_PARAMS)))
# The B0 route keeps the V1 landings of the nets that it routes again and lands every new V1 inside
# its M1 pin, so that M1 stays as in A0. It also keeps the A0 wiring that still joins a net's
# landings, and routes only the new connections. Each round after the first routes only the nets of
# its markers, on the layout of the round before. The router's passes after the fifth took 35 of 45
# minutes to clear 16 of 23 violations, which the next round clears sooner, so the first route stops
# after 5 passes, and the later ones, on a few nets, after 15. A kept landing also keeps the V2 and
# M3 leg and the M2 legs that A0 left it by, held shapes near the routed nets stand as obstructions
# as well, since the router weighs corner spacing only against those, and a pin whose landing stood
# too close to another of its old net's is landed anew.
B0_ROUTE_SETTINGS := HELD_KEEP_LANDINGS=1 HELD_KEEP_WIRING=1 HELD_VIA_IN_PIN=1 HELD_INCREMENTAL=1 HELD_ROUTE_PASSES=5 \
  HELD_LATER_PASSES=15 HELD_KEEP_STACKS=1 HELD_KEEP_LEGS=1 HELD_CORNER_OBSTRUCTIONS=1 HELD_SPLIT_LANDINGS=1
$(eval $(call b0_stamp,layout,$(A0_DB) $(B0_ECO),,$(abspath $(A0_DB)) $(B0_ROUTE_SETTINGS) $(HELD_ROUNDS)))
$(eval $(call b0_stamp,gds,$(B0_LAYOUT)/6_final.def scripts/def_to_gds.py,$(B0_LAYOUT)/6_final.def))

# Resynthesis of the patched RTL at the A0 settings, the netlist that sign-off proves B0 against
b0_synth: $(B0)/1_synth.v
$(B0)/1_synth.v: $(B0)/.synth.hash | $(B0)/reports $(B0)/logs
	$(call b0_run,b0_synth,DESIGN=$(DESIGN) OUT_DIR=$(B0) REPORT_DIR=$(B0)/reports HIERARCHY=0 \
	  RTL_FILES="$(B0_RTL_FILES)" TOP_PARAMS="$(TOP_PARAMS)" SYNTH_VT="$(SYNTH_VT)" CLOCK_PERIOD=$(CLOCK_PERIOD) \
	  yosys -c flow/synth.tcl)

$(B0)/reports $(B0)/logs:
	mkdir -p $@

# Design description of the patched copy for sign-off: the same design with its sources in the copy,
# and the B0 run list for the bench. A bench has twelve runs at most, so B0's directed runs form one
# entry (+test=first +then=the rest, each from its own reset) ahead of the A0 runs whose results B0
# keeps. b0_bench and b0_selftest still run them one by one.
b0_design: $(B0)/design.json
$(B0)/design.json: design.json eco/b0_runs.txt eco/b0_a0_runs.txt b0_rtl
	python3 -c 'import json, os, re, sys; design = json.load(open("design.json")); \
	  copy = lambda path: os.path.join(sys.argv[1], path) if os.path.exists(os.path.join(sys.argv[1], path)) else path; \
	  design["files"] = [copy(path) for path in design["files"]]; \
	  design["bench"]["files"] = [copy(path) for path in design["bench"]["files"]]; \
	  tests = [re.fullmatch(r"\+test=(\w+)", line.strip()).group(1) for line in open(sys.argv[3]) if line.strip()]; \
	  kept = [line.strip() for line in open(sys.argv[4]) if line.strip()]; \
	  design["bench"]["plusargs"] = ["+test=" + tests[0] + " +then=" + ",".join(tests[1:])] + kept; \
	  design["model"] = copy(design["model"]); \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(B0_SRC) $@ eco/b0_runs.txt eco/b0_a0_runs.txt

# ECO: changes on the A0 database, routing of the changed nets alone, and the B0 database
b0_layout: $(B0_LAYOUT)/6_final.gds
B0_ENV = FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(abspath $(B0_LAYOUT)) SDC_FILE=$(abspath $(SDC)) B0_DIR=$(abspath $(B0_LAYOUT))
B0_HELD_ENV = $(B0_ENV) $(B0_ROUTE_SETTINGS)
$(B0_LAYOUT)/6_final.odb $(B0_LAYOUT)/6_final.def $(B0_LAYOUT)/6_final.v &: $(B0)/.layout.hash | $(B0_LAYOUT) $(B0)/logs
	$(call b0_run,b0_edit,$(B0_ENV) INPUT_DB=$(abspath $(A0_DB)) STEP=edit openroad -threads $(B0_THREADS) -no_init -exit flow/b0_eco.tcl)
	$(call b0_run,b0_check_base,$(B0_ENV) INPUT_DB=$(abspath $(A0_DB)) HELD_DIR=$(abspath $(B0_LAYOUT)) HELD_TAG=b0 STEP=check \
	  openroad -threads $(B0_THREADS) -no_init -exit flow/held_route.tcl)
	$(call held_rounds,b0,$(abspath $(B0_LAYOUT)),$(B0_HELD_ENV),$(B0_THREADS),$(B0)/logs,\
	  INPUT_DB=$(abspath $(B0_LAYOUT))/b0_edit.odb OUTPUT_DB=$(abspath $(B0_LAYOUT))/6_final.odb \
	  OUTPUT_DEF=$(abspath $(B0_LAYOUT))/6_final.def OUTPUT_V=$(abspath $(B0_LAYOUT))/6_final.v)

$(B0_LAYOUT)/6_final.gds: $(B0)/.gds.hash
	$(call b0_run,b0_gds,FLOW_HOME=$(FLOW_HOME) klayout -zz -rd def_file=$(B0_LAYOUT)/6_final.def -rd gds_file=$@ \
	  -r scripts/def_to_gds.py)

define b0_run
	@echo "$(1): $(B0)/logs/$(1).log"
	@start=$$(date +%s); \
	$(2) > $(B0)/logs/$(1).log 2>&1 || { tail -20 $(B0)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(B0)/logs/runtimes.txt
endef

# Own B0 checks: spare cells per change, and a layout XOR against A0 with nothing changed through M1
b0_checks:
	scripts/check_b0_spares.py $(B0_LAYOUT)/b0_spares.rpt
	$${PYTHON_EXE:-python3} scripts/layout_xor.py $(A0_GDS) $(B0_LAYOUT)/6_final.gds --threads $(B0_THREADS) \
	  --report $(B0_LAYOUT)/b0_xor.rpt

# Each B0 check on its bad input in tests/cases, where it must fail with the case's expected line,
# and the XOR on a change above M1 alone, where it must pass
b0_checks_selftest:
	@mkdir -p $(B0)/selftest_checks
	@out=$(B0)/selftest_checks; status=0; \
	case=tests/cases/b0_spares/change1_31.rpt; expect=$$(sed -n '1s/^# expect: //p' $$case); \
	if scripts/check_b0_spares.py $$case > $$out/spares.log 2>&1; then echo "FAIL b0_spares: the check passed"; status=1; \
	elif ! grep -qF -- "$$expect" $$out/spares.log; then echo "FAIL b0_spares: no line with '$$expect'"; status=1; \
	else echo "PASS b0_spares: $$expect"; fi; \
	$${PYTHON_EXE:-python3} tests/cases/b0_xor/make_layouts.py $$out/xor || exit 1; \
	if $${PYTHON_EXE:-python3} scripts/layout_xor.py $$out/xor/a0.gds $$out/xor/b0_m1.gds > $$out/xor_m1.log 2>&1; then \
	  echo "FAIL b0_xor/m1: the XOR passed"; status=1; \
	elif ! grep -q '^M1 19/0 *FAIL' $$out/xor_m1.log; then echo "FAIL b0_xor/m1: no M1 difference reported"; status=1; \
	else echo "PASS b0_xor/m1: $$(grep -m1 '^M1 19/0' $$out/xor_m1.log)"; fi; \
	if ! $${PYTHON_EXE:-python3} scripts/layout_xor.py $$out/xor/a0.gds $$out/xor/b0_m2.gds > $$out/xor_m2.log 2>&1; then \
	  echo "FAIL b0_xor/m2: a change on M2 alone failed"; status=1; \
	else echo "PASS b0_xor/m2: $$(grep -m1 '^M2 20/0' $$out/xor_m2.log)"; fi; \
	exit $$status

# Slack of the match-term paths and of the block, A0 against B0, both on their own extracted wires
b0_timing: $(B0_LAYOUT)/6_final.odb
	$(call b0_run,b0_timing_a0,$(B0_ENV) INPUT_DB=$(abspath $(A0_DB)) STEP=timing \
	  openroad -threads $(B0_THREADS) -no_init -exit flow/b0_eco.tcl)
	$(call b0_run,b0_timing_b0,$(B0_ENV) INPUT_DB=$(abspath $(B0_LAYOUT))/6_final.odb STEP=timing \
	  openroad -threads $(B0_THREADS) -no_init -exit flow/b0_eco.tcl)
	@grep -h '^timing:' $(B0)/logs/b0_timing_a0.log | sed 's/^/A0 /'
	@grep -h '^timing:' $(B0)/logs/b0_timing_b0.log | sed 's/^/B0 /'

# B0 hand-off views, as for A0, with the spare gates that both changes take marked in the spare-cell map.
# Pins and pin order are frozen, so the north pin list comes from the A0 layout.
.PHONY: b0_views
$(B0_LAYOUT)/hdmb_north.pins: $(dir $(A0_DB))hdmb_north.pins | $(B0_LAYOUT)
	cp $< $@

b0_views: $(B0_LAYOUT)/6_final.gds $(B0_LAYOUT)/hdmb_north.pins
	$(MAKE) views VIEWS_DB=$(B0_LAYOUT)/6_final.odb \
	  VIEWS_SPARES_USED=$$(awk '$$2 == "gates" { total += $$3 } END { print total + 0 }' $(B0_LAYOUT)/b0_spares.rpt)
