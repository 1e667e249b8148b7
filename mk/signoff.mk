# Full sign-off run and the own checks on the final database

SIGNOFF_OUT := build/signoff_full
SIGNOFF_CHECKS := $(SIGNOFF_OUT)/checks
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, against which later runs are held.
SIGNOFF_ARGS ?=
FINAL_DB := $(BUILD)/6_final.odb

.PHONY: signoff signoff-clocks

# own KEY, COMMAND: runs one own check into its log and records its exit status, never stopping the target.
define own
	@echo "$(1): $(SIGNOFF_CHECKS)/$(1).log"
	@$(2) > $(SIGNOFF_CHECKS)/$(1).log 2>&1; echo $$? > $(SIGNOFF_CHECKS)/$(1).status
endef

# signoff empties its folder first, so its own log and exit status are written beside it and copied in
# once it has finished. Every own check runs whatever the verdict, and the summary decides the result.
signoff:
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
	scripts/signoff_summary.py $(SIGNOFF_OUT)

# The clock check reads the extracted parasitics of the sign-off run. A sub-make finds them, once
# they exist, and without them the check estimates from the guides and says so in its log.
signoff-clocks: SPEF_SS = $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/SS*.spef))
signoff-clocks: SPEF_TT = $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/TT*.spef))
signoff-clocks: SPEF_FF = $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/FF*.spef))
signoff-clocks:
	$(MAKE) check-clocks CLOCKS_DB=$(FINAL_DB) CHECKS=$(SIGNOFF_CHECKS) SPEF_SS=$(SPEF_SS) SPEF_TT=$(SPEF_TT) SPEF_FF=$(SPEF_FF)
