# Full sign-off run and the own checks on the final database

SIGNOFF_OUT ?= build/signoff_full
SIGNOFF_CHECKS ?= $(SIGNOFF_OUT)/checks
# SIGNOFF_ARGS=--record writes the run's figures of A0 and B0 to runs/signoff.csv, against which later runs are held.
SIGNOFF_ARGS ?=
FINAL_DB ?= $(BUILD)/6_final.odb

.PHONY: signoff signoff-a0 signoff-b0 signoff-clocks

# own KEY, COMMAND: runs one own check into its log and records its exit status, never stopping the target.
define own
	@echo "$(1): $(SIGNOFF_CHECKS)/$(1).log"
	@$(2) > $(SIGNOFF_CHECKS)/$(1).log 2>&1; echo $$? > $(SIGNOFF_CHECKS)/$(1).status
endef
define own_b0
	@echo "$(1): $(B0_CHECKS)/$(1).log"
	@$(2) > $(B0_CHECKS)/$(1).log 2>&1; echo $$? > $(B0_CHECKS)/$(1).status
endef

# signoff empties its folder first, so its own log and exit status are written beside it and copied in
# once it has finished. Every own check runs whatever the verdict, and the summary decides the result.
# signoff-a0 and signoff-b0 may also run side by side, once the A0 layout is built.
signoff:
	$(MAKE) signoff-a0
	$(MAKE) signoff-b0
	@a0=$$(cat $(SIGNOFF_OUT)/result.status); b0=$$(cat $(B0_SIGNOFF_OUT)/result.status); \
	  echo "signoff: A0 summary exit $$a0, B0 summary exit $$b0"; test "$$a0" = 0 -a "$$b0" = 0

signoff-a0:
	$(MAKE) final
	@echo "signoff: $(SIGNOFF_OUT).log"
	@signoff run signoff/hdmb.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT).status; tail -1 $(SIGNOFF_OUT).log
	@mkdir -p $(SIGNOFF_CHECKS)
	@cp $(SIGNOFF_OUT).log $(SIGNOFF_OUT)/signoff.log
	@cp $(SIGNOFF_OUT).status $(SIGNOFF_OUT)/signoff.status
	$(call own,scan,$(MAKE) check-scan CHECK_DB=$(FINAL_DB) CHECKS=$(SIGNOFF_CHECKS))
	$(call own,xreset,$(MAKE) check-xreset CHECKS=$(SIGNOFF_CHECKS))
	$(call own,vt,$(MAKE) check-vt CHECK_DB=$(FINAL_DB))
	$(call own,spares,$(MAKE) check-spares CHECK_DB=$(FINAL_DB) CHECKS=$(SIGNOFF_CHECKS))
	$(call own,floorplan,$(MAKE) check-floorplan PLACED_DB=$(BUILD)/3_3_place_gp.odb)
	$(call own,clocks,$(MAKE) signoff-clocks)
	$(call own,clocked,$(MAKE) check-clocked CLOCKED_DB=$(FINAL_DB) CHECKS=$(SIGNOFF_CHECKS))
	$(call own,macro_gaps,$(MAKE) check-macro-gaps GAPS_GDS=$(BUILD)/6_final.gds)
	@scripts/signoff_summary.py $(SIGNOFF_OUT); echo $$? > $(SIGNOFF_OUT)/result.status

# B0 from the A0 final database of the same build, its sign-off and its own checks. The scan and clock
# checks read the B0 layout with A0's chain file, since change 2 keeps its flop in its chain.
B0_SIGNOFF_OUT := build/signoff_b0
B0_CHECKS := $(B0_SIGNOFF_OUT)/checks
# B0 is set in the B0 make file, read after this one.
B0_FINAL_DB = $(B0)/hdmb/6_final.odb

signoff-b0:
	$(MAKE) b0_synth b0_design b0_layout
	@echo "signoff: $(B0_SIGNOFF_OUT).log"
	@signoff run signoff/hdmb_b0.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(B0_SIGNOFF_OUT) > $(B0_SIGNOFF_OUT).log 2>&1; \
	  echo $$? > $(B0_SIGNOFF_OUT).status; tail -1 $(B0_SIGNOFF_OUT).log
	@mkdir -p $(B0_CHECKS)
	@cp $(B0_SIGNOFF_OUT).log $(B0_SIGNOFF_OUT)/signoff.log
	@cp $(B0_SIGNOFF_OUT).status $(B0_SIGNOFF_OUT)/signoff.status
	$(call own_b0,spare_count,scripts/check_b0_spares.py $(B0)/hdmb/b0_spares.rpt)
	$(call own_b0,xor,$${PYTHON_EXE:-python3} scripts/layout_xor.py $(A0_GDS) $(B0)/hdmb/6_final.gds \
	  --threads $(THREADS) --report $(B0_CHECKS)/xor.rpt)
	$(call own_b0,spares,$(MAKE) check-spares CHECK_DB=$(B0_FINAL_DB) CHECKS=$(B0_CHECKS) SPARES_TAKEN=$(B0)/hdmb/b0_spares.rpt)
	$(call own_b0,scan,$(MAKE) check-scan CHECK_DB=$(B0_FINAL_DB) CHECK_CHAINS=$(BUILD)/hdmb_scan_chains.txt CHECKS=$(B0_CHECKS))
	$(call own_b0,clocks,$(MAKE) signoff-clocks FINAL_DB=$(B0_FINAL_DB) SIGNOFF_OUT=$(B0_SIGNOFF_OUT) SIGNOFF_CHECKS=$(B0_CHECKS))
	$(call own_b0,clocked,$(MAKE) check-clocked CLOCKED_DB=$(B0_FINAL_DB) CHECKS=$(B0_CHECKS))
	$(call own_b0,macro_gaps,$(MAKE) check-macro-gaps GAPS_GDS=$(B0)/hdmb/6_final.gds)
	@scripts/signoff_summary.py $(B0_SIGNOFF_OUT) --level b0; echo $$? > $(B0_SIGNOFF_OUT)/result.status

# The clock check reads the extracted parasitics of the sign-off run. A sub-make finds them, once
# they exist, and without them the check estimates from the guides and says so in its log.
signoff-clocks: SPEF_SS = $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/SS*.spef))
signoff-clocks: SPEF_TT = $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/TT*.spef))
signoff-clocks: SPEF_FF = $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/FF*.spef))
signoff-clocks:
	$(MAKE) check-clocks CLOCKS_DB=$(FINAL_DB) CHECKS=$(SIGNOFF_CHECKS) SPEF_SS=$(SPEF_SS) SPEF_TT=$(SPEF_TT) SPEF_FF=$(SPEF_FF)
