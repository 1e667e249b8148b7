# hdmb implementation flow

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := hdmb
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

SDC ?= constraints/hdmb_func.sdc
RTL_FILES ?= $(filter rtl/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
TOP_PARAMS ?=
SYNTH_VT ?= LVT RVT SLVT
CLOCK_PERIOD ?= 1000
# Hold slack in ps below which the ECO stage repairs the routed block. A block read in flat timing at
# a top loses 4 to 6 ps of hold. A target of 10 ps was tried on the closing layout, and its reroute
# ran past the time of the run, so the default repairs only a miss.
ECO_HOLD_TARGET ?= 0
# Setup slack in ps at SS on the extracted wires below which the ECO stage sizes up drivers. Our own
# extraction and sign-off's have read clock slews alike, and the target leaves a little for any
# difference between them.
ECO_SETUP_TARGET ?= 5
# Slew in ps at SS above which the ECO stage gives a clock net wide wires and routes it again
ECO_CLOCK_SLEW ?= 50
# Clock arrival in ps at SS after the register mean above which the ECO stage moves a port register
# one stage up its tree. Sign-off's limit is 50 ps, and our extraction has read port registers up to
# 4 ps from sign-off's figure.
ECO_PORT_SKEW ?= 40
# Router check rounds of a held-net route (A0 ECO and B0), dropped rounds included
HELD_ROUNDS := 8
# Held-net route of the A0 ECO. On the rebuild of a139e40 the ECO moved 153 port registers and routed
# 148 nets, and rounds that routed every changed net again left 100, 71, 63 and 88 router markers
# against held wires, mostly corner spacing. Held shapes stand as obstructions, the first round stops
# after 8 passes (a trial read 1,700, 136, 45, 22, 22 and then 9 markers), and each later round starts
# from the one before and routes only the nets in new markers, as on B0.
ECO_ROUTE_SETTINGS := HELD_CLOCK_LAYERS=M6-M7 HELD_INCREMENTAL=1 HELD_CORNER_OBSTRUCTIONS=1 HELD_ROUTE_PASSES=8 \
  HELD_LATER_PASSES=15

.PHONY: synth synth_units floorplan place place_ci place_report place_image cts route eco final views views-selftest route_image model ci clean FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_3_pdn.odb
place_ci: $(BUILD)/3_3_place_gp.odb
place: $(BUILD)/3_5_place_dp.odb
cts: $(BUILD)/4_1_cts.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/6_final.gds

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)

-include mk/ci.mk
-include mk/checks.mk
-include mk/signoff.mk
-include mk/b0.mk

$(BUILD) $(LOGS) $(REPORTS):
	mkdir -p $@

# Content stamps
# A stage depends on the stamp of its inputs, which is rewritten only when the hash of their contents
# or of its settings changes. Dates alone never rerun a stage.
define stamp
$(BUILD)/.$(1).hash: $(2) FORCE | $(LOGS)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SETUP := flow/setup.tcl $(SDC)
$(eval $(call stamp,synth,$(RTL_FILES) flow/synth.tcl,$(SYNTH_VT) $(CLOCK_PERIOD) $(TOP_PARAMS)))
$(eval $(call stamp,floorplan,$(BUILD)/1_synth.v $(SETUP) flow/floorplan.tcl flow/north_pins.tcl))
$(eval $(call stamp,pins,$(BUILD)/2_1_floorplan.odb $(BUILD)/hdmb_north.pins $(SETUP) flow/pins.tcl))
$(eval $(call stamp,pdn,$(BUILD)/2_2_pins.odb $(SETUP) flow/pdn.tcl))
$(eval $(call stamp,scan,$(BUILD)/2_3_pdn.odb $(SETUP) flow/scan.tcl))
$(eval $(call stamp,place_gp,$(BUILD)/3_1_scan.odb $(SETUP) flow/place.tcl flow/spares.tcl flow/scan.tcl))
$(eval $(call stamp,place_repair,$(BUILD)/3_3_place_gp.odb $(SETUP) flow/place.tcl))
$(eval $(call stamp,place_dp,$(BUILD)/3_4_place_repair.odb $(SETUP) flow/place.tcl))
$(eval $(call stamp,cts,$(BUILD)/3_5_place_dp.odb $(SETUP) flow/cts.tcl flow/modes.tcl))
$(eval $(call stamp,grt,$(BUILD)/4_1_cts.odb $(SETUP) flow/route.tcl flow/modes.tcl))
$(eval $(call stamp,drt,$(BUILD)/5_1_grt.odb $(SETUP) flow/route.tcl flow/reroute.tcl flow/modes.tcl))
$(eval $(call stamp,eco,$(BUILD)/5_2_route.odb $(SETUP) flow/eco.tcl flow/clock_arrivals.tcl flow/held_route.tcl flow/reroute.tcl flow/lists.tcl flow/modes.tcl,$(ECO_HOLD_TARGET) $(ECO_CLOCK_SLEW) $(ECO_SETUP_TARGET) $(ECO_PORT_SKEW) $(ECO_ROUTE_SETTINGS) $(HELD_ROUNDS)))
$(eval $(call stamp,finish,$(BUILD)/5_3_eco.odb $(SETUP) flow/finish.tcl))
$(eval $(call stamp,gds,$(BUILD)/6_final.def scripts/def_to_gds.py))

# Tool runs
# Each run logs to its own file and appends its wall time to runtimes.txt.
export FLOW_HOME
OPENROAD_ENV = BUILD_DIR=$(abspath $(BUILD)) SDC_FILE=$(abspath $(SDC)) THREADS=$(THREADS)
define run
	@echo "$(1): $(LOGS)/$(1).log"
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LOGS)/runtimes.txt
endef
openroad = $(OPENROAD_ENV) $(2) openroad -threads $(THREADS) -no_init -exit flow/$(1)
ECO_HELD_ENV = $(OPENROAD_ENV) $(ECO_ROUTE_SETTINGS)

# held_rounds TAG, DIRECTORY, ENVIRONMENT, THREADS, LOG_DIR, FINAL_SETTINGS: routes the changed nets
# of DIRECTORY with every other wire held and puts them into the database, again with the held nets
# that the router check finds in a marker with them (final step exit status 3), for at most
# HELD_ROUNDS rounds.
define held_rounds
	@rm -f $(2)/$(1)_extra_nets.txt $(2)/$(1)_extra_boxes.txt $(2)/$(1)_standing.txt $(2)/$(1)_level.txt
	@for round in $$(seq 0 $$(( $(HELD_ROUNDS) - 1 ))); do \
	  for step in route final; do \
	    log=$(5)/$(1)_$${step}_$$round.log; echo "$(1)_$$step round $$round: $$log"; start=$$(date +%s); \
	    settings=""; [ $$step = final ] && settings="$(6)"; \
	    env $(3) HELD_DIR=$(2) HELD_TAG=$(1) HELD_ROUND=$$round HELD_ROUNDS=$(HELD_ROUNDS) STEP=$$step $$settings \
	      openroad -threads $(4) -no_init -exit flow/held_route.tcl > $$log 2>&1; status=$$?; \
	    echo "$(1)_$$step $$(( $$(date +%s) - start )) s" >> $(5)/runtimes.txt; \
	    if [ $$status -ne 0 ] && ! { [ $$step = final ] && [ $$status -eq 3 ]; }; then tail -20 $$log; exit 1; fi; \
	  done; \
	  [ $$status -eq 3 ] || break; \
	done
endef

$(BUILD)/1_synth.v: $(BUILD)/.synth.hash | $(REPORTS)
	$(call run,synth,DESIGN=$(DESIGN) OUT_DIR=$(BUILD) REPORT_DIR=$(REPORTS) HIERARCHY=0 \
	  RTL_FILES="$(RTL_FILES)" TOP_PARAMS="$(TOP_PARAMS)" SYNTH_VT="$(SYNTH_VT)" CLOCK_PERIOD=$(CLOCK_PERIOD) \
	  yosys -c flow/synth.tcl)

# Cell counts by unit, from a hierarchical run that writes no netlist
synth_units: $(BUILD)/.synth.hash | $(REPORTS)
	$(call run,synth_units,DESIGN=$(DESIGN) OUT_DIR=$(BUILD) REPORT_DIR=$(REPORTS) HIERARCHY=1 \
	  RTL_FILES="$(RTL_FILES)" TOP_PARAMS="$(TOP_PARAMS)" SYNTH_VT="$(SYNTH_VT)" CLOCK_PERIOD=$(CLOCK_PERIOD) \
	  yosys -c flow/synth.tcl)

$(BUILD)/2_1_floorplan.odb $(BUILD)/hdmb_north.pins &: $(BUILD)/.floorplan.hash
	$(call run,floorplan,$(call openroad,floorplan.tcl,NETLIST=$(abspath $(BUILD))/1_synth.v))

$(BUILD)/2_2_pins.odb: $(BUILD)/.pins.hash
	$(call run,pins,$(call openroad,pins.tcl,INPUT_DB=$(abspath $(BUILD))/2_1_floorplan.odb))

$(BUILD)/2_3_pdn.odb: $(BUILD)/.pdn.hash
	$(call run,pdn,$(call openroad,pdn.tcl,INPUT_DB=$(abspath $(BUILD))/2_2_pins.odb))

$(BUILD)/3_1_scan.odb: $(BUILD)/.scan.hash
	$(call run,scan,$(call openroad,scan.tcl,INPUT_DB=$(abspath $(BUILD))/2_3_pdn.odb STEP=swap))

$(BUILD)/3_3_place_gp.odb $(BUILD)/hdmb_scan_chains.txt &: $(BUILD)/.place_gp.hash
	$(call run,place_gp,$(call openroad,place.tcl,INPUT_DB=$(abspath $(BUILD))/3_1_scan.odb STEP=gp))

$(BUILD)/3_4_place_repair.odb: $(BUILD)/.place_repair.hash
	$(call run,place_repair,$(call openroad,place.tcl,INPUT_DB=$(abspath $(BUILD))/3_3_place_gp.odb STEP=repair))

$(BUILD)/3_5_place_dp.odb: $(BUILD)/.place_dp.hash
	$(call run,place_dp,$(call openroad,place.tcl,INPUT_DB=$(abspath $(BUILD))/3_4_place_repair.odb STEP=dp))

$(BUILD)/4_1_cts.odb: $(BUILD)/.cts.hash | $(REPORTS)
	$(call run,cts,$(call openroad,cts.tcl,INPUT_DB=$(abspath $(BUILD))/3_5_place_dp.odb))

$(BUILD)/5_1_grt.odb: $(BUILD)/.grt.hash | $(REPORTS)
	$(call run,grt,$(call openroad,route.tcl,INPUT_DB=$(abspath $(BUILD))/4_1_cts.odb STEP=global))

$(BUILD)/5_2_route.odb: $(BUILD)/.drt.hash | $(REPORTS)
	$(call run,drt,$(call openroad,route.tcl,INPUT_DB=$(abspath $(BUILD))/5_1_grt.odb STEP=detailed))

$(BUILD)/5_3_eco.odb: $(BUILD)/.eco.hash | $(REPORTS)
	$(call run,eco_extract,$(call openroad,eco.tcl,INPUT_DB=$(abspath $(BUILD))/5_2_route.odb STEP=extract))
	$(call run,eco,$(call openroad,eco.tcl,INPUT_DB=$(abspath $(BUILD))/5_2_route.odb STEP=edit \
	  ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) \
	  ECO_PORT_SKEW=$(ECO_PORT_SKEW)))
	$(call run,eco_check_base,$(ECO_HELD_ENV) INPUT_DB=$(abspath $(BUILD))/5_2_route.odb HELD_DIR=$(abspath $(BUILD)) \
	  HELD_TAG=eco STEP=check openroad -threads $(THREADS) -no_init -exit flow/held_route.tcl)
	$(call held_rounds,eco,$(abspath $(BUILD)),$(ECO_HELD_ENV),$(THREADS),$(LOGS),\
	  INPUT_DB=$(abspath $(BUILD))/5_3_eco_edit.odb OUTPUT_DB=$(abspath $(BUILD))/5_3_eco.odb)

$(BUILD)/6_final.odb $(BUILD)/6_final.def &: $(BUILD)/.finish.hash
	$(call run,finish,$(call openroad,finish.tcl,INPUT_DB=$(abspath $(BUILD))/5_3_eco.odb))

$(BUILD)/6_final.gds: $(BUILD)/.gds.hash
	$(call run,gds,FLOW_HOME=$(FLOW_HOME) klayout -zz -rd def_file=$(BUILD)/6_final.def -rd gds_file=$@ \
	  -r scripts/def_to_gds.py)

# Hand-off views of a final layout, written to views/ beside its database: GDS, netlist, abstract LEF,
# Liberty at SS and FF, SPEF, the SDC and timing reports of each mode, the pin file and the spare-cell
# map. VIEWS_DB picks another layout (B0: build/b0/hdmb/6_final.odb), and VIEWS_SPARES_USED is the
# number of spare cells that its changes use, none in A0.
VIEWS_DB ?= $(BUILD)/6_final.odb
VIEWS_SPARES_USED ?= 0
VIEWS_LAYOUT = $(patsubst %/,%,$(dir $(VIEWS_DB)))
VIEWS = $(VIEWS_LAYOUT)/views
views_run = @echo "$(1): $(VIEWS)/logs/$(1).log"; $(2) > $(VIEWS)/logs/$(1).log 2>&1 || { tail -20 $(VIEWS)/logs/$(1).log; exit 1; }
views_openroad = $(call openroad,views.tcl,BUILD_DIR=$(abspath $(VIEWS_LAYOUT)) INPUT_DB=$(abspath $(VIEWS_DB)) VIEW_DIR=$(abspath $(VIEWS)) CORNERS=$(1) CORNER=$(1) \
  STEP=$(2) MODE=$(3) SDC_FILE=$(abspath constraints/hdmb_$(3).sdc))

views: $(VIEWS_DB) $(VIEWS_LAYOUT)/6_final.gds $(VIEWS_LAYOUT)/hdmb_north.pins
	@mkdir -p $(VIEWS)/logs
	$(call views_run,pins,PINS_DB=$(VIEWS_DB) PIN_FILE=$(VIEWS)/hdmb.pins NORTH_PINS=$(VIEWS_LAYOUT)/hdmb_north.pins \
	  openroad -no_init -exit scripts/write_pin_file.tcl)
	$(call views_run,spares,SPARES_DB=$(VIEWS_DB) SPARE_MAP=$(VIEWS)/hdmb_spares.txt SPARES_USED=$(VIEWS_SPARES_USED) \
	  openroad -no_init -exit scripts/write_spare_map.tcl)
	cp $(VIEWS_LAYOUT)/6_final.gds $(VIEWS)/hdmb.gds
	cp constraints/hdmb_func.sdc constraints/hdmb_shift.sdc $(VIEWS)/
	$(call views_run,model_ss,$(call views_openroad,ss,model,func))
	$(call views_run,model_ff,$(call views_openroad,ff,model,func))
	$(call views_run,timing_func_ss,$(call views_openroad,ss,timing,func))
	$(call views_run,timing_func_ff,$(call views_openroad,ff,timing,func))
	$(call views_run,timing_shift_ss,$(call views_openroad,ss,timing,shift))
	$(call views_run,timing_shift_ff,$(call views_openroad,ff,timing,shift))
	@grep -h -E '^(pins|spares):' $(VIEWS)/logs/pins.log $(VIEWS)/logs/spares.log
	@grep -H -E '^(setup|hold):' $(VIEWS)/timing_*.rpt

# The view checks on their damaged inputs in tests/cases/views, against the views just built
views-selftest: views
	scripts/views_selftest.sh $(VIEWS_DB) $(VIEWS) $(VIEWS_LAYOUT)/views_selftest $(VIEWS_SPARES_USED)

# Picture of the routed design
route_image: $(BUILD)/5_2_route.odb
	openroad -no_init -exit <(echo 'read_db $(BUILD)/5_2_route.odb; write_def $(BUILD)/5_2_route.def') \
	  > $(LOGS)/route_def.log 2>&1
	klayout -zz -rd def_file=$(BUILD)/5_2_route.def -rd png_file=runs/route.png -rd width=900 -rd height=600 \
	  -r scripts/layout_image.py

# Timing, Vt mix and global-route congestion of the placed design
place_report: $(BUILD)/3_5_place_dp.odb | $(REPORTS)
	$(call run,place_report,$(call openroad,place.tcl,INPUT_DB=$(abspath $(BUILD))/3_5_place_dp.odb STEP=report))

# Picture of the placed design
place_image: $(BUILD)/3_5_place_dp.odb
	openroad -no_init -exit <(echo 'read_db $(BUILD)/3_5_place_dp.odb; write_def $(BUILD)/3_5_place_dp.def') \
	  > $(LOGS)/place_def.log 2>&1
	klayout -zz -rd def_file=$(BUILD)/3_5_place_dp.def -rd png_file=runs/place.png -rd width=900 -rd height=600 \
	  -r scripts/layout_image.py
