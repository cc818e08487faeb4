# TOP LEVEL
# Each stage reruns only when the hash of its inputs changes, and restarts from the previous stage's database.
TOP_ROOT := $(abspath .)
TOP_BUILD := build/top
TOP_ORFS := $(TOP_ROOT)/$(TOP_BUILD)/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS)/results/asap7/capbuf/base
TOP_THREADS := 6

TOP_RTL_FILES ?= $(abspath $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
# The bank enters synthesis by its timing view alone: the front end would give its black box the bank's
# local parameters, which no netlist reader accepts.
TOP_SYNTH_FILES = $(filter-out %/capbuf_bank.sv %/capbuf_sram.sv,$(TOP_RTL_FILES))
# The synthesis flow runs from its own folder and writes each source's path, relative to it, into the netlist's
# src attributes. Hashed and written relative to the checkout, so that a new checkout elsewhere reruns nothing.
TOP_SRC_PREFIX := $(shell python3 -c 'import os, sys; print(os.path.relpath(sys.argv[1], sys.argv[2]))' $(TOP_ROOT) $(FLOW_HOME))/

# The bank's own routed views once they exist; until then the top's abstract of the bank's placed database.
TOP_BANK_DB ?= build/bank/3_3_resize.odb
TOP_BANK_VIEWS ?= $(if $(wildcard build/bank/views/capbuf_bank.lef),build/bank/views,$(TOP_BUILD)/views)
TOP_BANK_LEF = $(TOP_BANK_VIEWS)/capbuf_bank.lef
TOP_BANK_LIB = $(TOP_BANK_VIEWS)/capbuf_bank_ss.lib
TOP_SDC := constraints/capbuf/func.sdc constraints/capbuf/interfaces.sdc

# Flops without a scan twin are kept out of synthesis; the platform's own list is replaced, so it is repeated here.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFF*_L DHL*_L DLL*_L

TOP_OPENROAD = cd $(TOP_ROOT) && TOP_BANK_LEF=$(TOP_BANK_LEF) TOP_BANK_LIB=$(TOP_BANK_LIB) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit -log

# Writes the hash of a stage's inputs, touching the file only when the hash changes. The bank's files are hashed
# but are no prerequisites, so that no top target rebuilds the bank.
define top_stamp
$(TOP_BUILD)/stamps/$(1).sha: $(filter-out build/bank/%,$(2)) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call top_stamp,views,$(TOP_BANK_DB) flow/top/bank_views.tcl constraints/capbuf_bank/func.sdc))
$(eval $(call top_stamp,synth,$(patsubst $(TOP_ROOT)/%,%,$(TOP_SYNTH_FILES)) $(TOP_BANK_LIB) flow/top/config.mk))
$(eval $(call top_stamp,floorplan,$(TOP_BUILD)/synth.v $(TOP_BANK_LEF) $(TOP_BANK_LIB) flow/top/libraries.tcl flow/top/floorplan.tcl flow/top/regions.tcl))
$(eval $(call top_stamp,pdn,$(TOP_BUILD)/floorplan.odb flow/top/pdn.tcl))
$(eval $(call top_stamp,place,$(TOP_BUILD)/pdn.odb $(TOP_BANK_LIB) flow/top/libraries.tcl flow/top/place.tcl flow/top/regions.tcl $(TOP_SDC)))
$(eval $(call top_stamp,groute,$(TOP_BUILD)/place.odb flow/top/libraries.tcl flow/top/groute.tcl flow/top/routing_layers.tcl flow/top/violations.tcl))
$(eval $(call top_stamp,scan,$(TOP_BUILD)/place.odb flow/top/scan_stitch.tcl))

# One corner a session, since with several loaded every view gets the slow clock-to-output.
$(TOP_BUILD)/views/capbuf_bank_%.lib: $(TOP_BUILD)/stamps/views.sha
	cd $(TOP_ROOT) && TOP_VIEW_CORNER=$(shell echo $* | tr a-z A-Z) TOP_BANK_DB=$(TOP_BANK_DB) \
		openroad -no_init -no_splash -threads 1 -exit -log $(TOP_BUILD)/views_$*.log flow/top/bank_views.tcl

$(TOP_BUILD)/views/capbuf_bank.lef: $(TOP_BUILD)/views/capbuf_bank_ss.lib

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/stamps/synth.sha
	rm -rf $(TOP_ORFS)
	env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_ROOT)/flow/top/config.mk WORK_HOME=$(TOP_ORFS) \
		TOP_ROOT=$(TOP_ROOT) TOP_RTL_FILES="$(TOP_SYNTH_FILES)" TOP_BANK_LIB=$(TOP_BANK_LIB) DONT_USE_CELLS="$(TOP_DONT_USE)" NUM_CORES=$(TOP_THREADS) \
		$(TOP_ORFS_RESULTS)/1_2_yosys.v
	sed 's#$(TOP_SRC_PREFIX)##g' $(TOP_ORFS_RESULTS)/1_2_yosys.v > $@
	cp $(TOP_ORFS)/reports/asap7/capbuf/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/stamps/floorplan.sha
	$(TOP_OPENROAD) $(TOP_BUILD)/floorplan.log flow/top/floorplan.tcl

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/stamps/pdn.sha
	$(TOP_OPENROAD) $(TOP_BUILD)/pdn.log flow/top/pdn.tcl

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/stamps/place.sha
	$(TOP_OPENROAD) $(TOP_BUILD)/place.log flow/top/place.tcl

$(TOP_BUILD)/groute.odb: $(TOP_BUILD)/stamps/groute.sha
	$(TOP_OPENROAD) $(TOP_BUILD)/groute.log flow/top/groute.tcl

# Chains 0 to 15 pass through the banks' chains, whose lengths come from the bank's stitch log.
$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/stamps/scan.sha
	$(TOP_OPENROAD) $(TOP_BUILD)/scan.log flow/top/scan_stitch.tcl

.PHONY: top-scan
top-scan: $(TOP_BUILD)/scan.odb

# Placed cells, banks, fences and keep-out, and the gcells that global routing left overflowed.
top-image: $(TOP_BUILD)/groute.odb
	klayout -b -nc -r flow/top/image.py -rd definition=$(TOP_BUILD)/groute.def -rd fences=$(TOP_BUILD)/place_global.def \
		-rd bank_lef=$(TOP_BANK_LEF) -rd width=1800 -rd picture=doc/images/top_placed.png
	klayout -b -nc -r flow/top/image.py -rd definition=$(TOP_BUILD)/groute.def -rd bank_lef=$(TOP_BANK_LEF) \
		-rd congestion=$(TOP_BUILD)/reports/groute_congestion.rpt -rd width=1800 -rd picture=$(TOP_BUILD)/reports/groute_congestion.png

# The final layout: cells, banks and the signal routing on M5 to M7.
top-image-routed: $(TOP_BUILD)/final.def
	klayout -b -nc -r flow/top/image.py -rd definition=$(TOP_BUILD)/final.def -rd bank_lef=$(TOP_BANK_LEF) -rd routed=1 \
		-rd width=1800 -rd picture=doc/images/top_routed.png

.PHONY: top-views top-synth top-floorplan top-place top-groute top-image top-image-routed top-check-floorplan top-check-grid top-early FORCE
top-views: $(foreach corner,ss tt ff,$(TOP_BUILD)/views/capbuf_bank_$(corner).lib) $(TOP_BUILD)/views/capbuf_bank.lef
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/place.odb
top-groute: $(TOP_BUILD)/groute.odb

top-check-floorplan: $(TOP_BUILD)/place.odb
	CHECK_DB=$(TOP_BUILD)/place.odb openroad -no_init -no_splash -exit scripts/check_top_floorplan.tcl

# The same check on the floorplan with its power grid, before placement (in CI), and on a damaged floorplan.
top-check-grid: $(TOP_BUILD)/pdn.odb
	CHECK_DB=$(TOP_BUILD)/pdn.odb openroad -no_init -no_splash -exit scripts/check_top_floorplan.tcl
	bash scripts/check_top_floorplan_bad.sh

top-early: $(TOP_BUILD)/place.odb
	signoff run signoff/capbuf.toml -j $(TOP_THREADS) -D bank_views=$(TOP_BANK_VIEWS) --early $(TOP_BUILD)/place.odb

# CLOCK TREE, ROUTING AND FINAL DATABASE
# From the scan-stitched database. The stage scripts take their folder from TOP_BUILD_DIR, and the detailed
# router its thread count from TOP_THREADS.
TOP_MODES := constraints/capbuf/func.sdc constraints/capbuf/shift.sdc constraints/capbuf/capture.sdc constraints/capbuf/interfaces.sdc
TOP_BANK_LIBS = $(TOP_BANK_LIB) $(TOP_BANK_VIEWS)/capbuf_bank_ff.lib
TOP_STAGE = cd $(TOP_ROOT) && TOP_BUILD_DIR=$(TOP_BUILD) TOP_THREADS=$(TOP_THREADS) TOP_BANK_LEF=$(TOP_BANK_LEF) \
	TOP_BANK_LIB=$(TOP_BANK_LIB) openroad -no_init -no_splash -threads $(TOP_THREADS) -exit -log

$(eval $(call top_stamp,cts,$(TOP_BUILD)/scan.odb $(TOP_BANK_LIBS) flow/top/cts.tcl flow/top/clock_pins.tcl flow/top/clock_wire.tcl flow/top/input_delay.tcl $(TOP_MODES)))
$(eval $(call top_stamp,route_global,$(TOP_BUILD)/cts.odb $(TOP_BANK_LIBS) flow/top/route.tcl flow/top/groute_clock_balance.tcl flow/top/routing_layers.tcl flow/top/clock_wire.tcl flow/top/input_delay.tcl $(TOP_MODES)))
$(eval $(call top_stamp,route,$(TOP_BUILD)/route_global.odb $(TOP_BANK_LIBS) flow/top/route.tcl flow/top/routing_layers.tcl))
$(eval $(call top_stamp,routed,$(TOP_BUILD)/route.odb $(TOP_BANK_LIBS) flow/top/final.tcl $(TOP_MODES)))
$(eval $(call top_stamp,eco_global,$(TOP_BUILD)/routed.odb $(TOP_BUILD)/routed.spef $(TOP_BANK_LIBS) flow/top/eco.tcl flow/top/clock_pins.tcl flow/top/groute_clock_balance.tcl flow/top/routing_layers.tcl $(TOP_MODES)))
$(eval $(call top_stamp,eco,$(TOP_BUILD)/eco_global.odb flow/top/eco_route.tcl flow/top/chain_guides.tcl flow/top/routing_layers.tcl))
$(eval $(call top_stamp,final,$(TOP_BUILD)/eco.odb $(TOP_BANK_LIBS) flow/top/final.tcl $(TOP_MODES)))
$(eval $(call top_stamp,closure_global,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(TOP_BANK_LIBS) flow/top/closure.tcl flow/top/routing_layers.tcl $(TOP_MODES)))
$(eval $(call top_stamp,closure,$(TOP_BUILD)/closure_global.odb flow/top/eco_route.tcl flow/top/routing_layers.tcl))
$(eval $(call top_stamp,closure_final,$(TOP_BUILD)/closure.odb $(TOP_BANK_LIBS) flow/top/final.tcl $(TOP_MODES)))

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/stamps/cts.sha
	$(TOP_STAGE) $(TOP_BUILD)/cts.log flow/top/cts.tcl

# Global route and repair (route_global.odb), judged by the gate before detailed routing (route.odb).
$(TOP_BUILD)/route_global.odb: $(TOP_BUILD)/stamps/route_global.sha
	export TOP_ROUTE_STOP=global; $(TOP_STAGE) $(TOP_BUILD)/route_global.log flow/top/route.tcl

$(TOP_BUILD)/route_global.spef: $(TOP_BUILD)/route_global.odb ;

# GATE
# Timing at SS, TT and FF, electrical in the functional and shift modes, the lane chain hops, the clock's
# insertion and the port registers against the mean, on global-route parasitics. The insertion budget comes
# from the trial route of the trunk (runs/top_a0_clock_trial.rst).
TOP_GATE_DIR := $(TOP_BUILD)/gate
TOP_INSERTION_BUDGET_PS := 800
TOP_GATE_RUN = TOP_CLOCK_DB=$(TOP_BUILD)/route_global.odb TOP_CLOCK_SPEF=$(TOP_BUILD)/route_global.spef \
	TOP_CLOCK_BANK_VIEWS=$(TOP_BANK_VIEWS) TOP_CLOCK_DIR=$(TOP_GATE_DIR) openroad -no_init -no_splash -threads 1 -exit

$(TOP_GATE_DIR)/passed: $(TOP_BUILD)/route_global.spef
	@rm -rf $(TOP_GATE_DIR)
	@mkdir -p $(TOP_GATE_DIR)
	for run in func:SS func:TT func:FF shift:SS; do \
	  TOP_CLOCK_MODE=$${run%:*} TOP_CLOCK_CORNER=$${run#*:} $(TOP_GATE_RUN) flow/top/gate.tcl > $(TOP_GATE_DIR)/gate_$${run%:*}_$${run#*:}.log 2>&1 & \
	done; failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; exit $$failed
	for corner in SS TT FF; do \
	  TOP_CLOCK_MODE=func TOP_CLOCK_CORNER=$$corner $(TOP_GATE_RUN) scripts/top_clock_report.tcl > $(TOP_GATE_DIR)/clock_$$corner.log 2>&1 & \
	done; for job in $$(jobs -p); do wait $$job; done
	python3 scripts/check_gate.py --dir $(TOP_GATE_DIR) --log $(TOP_BUILD)/route_global.log \
	  --insertion-ps $(TOP_INSERTION_BUDGET_PS) | tee $(TOP_GATE_DIR)/gate.txt
	touch $@

# FEED POINTS
# The sign-off configuration's feed points, from the power grid of the floorplan.
top-power-sources: $(TOP_BUILD)/pdn.odb
	POWER_SOURCES_DB=$(TOP_BUILD)/pdn.odb POWER_SOURCES_OUT=$(TOP_BUILD)/power_sources.toml \
	  openroad -no_init -no_splash -threads 1 -exit scripts/power_sources.tcl
	python3 scripts/splice_power_sources.py signoff/capbuf_common.toml $(TOP_BUILD)/power_sources.toml

.PHONY: top-route-global top-gate top-power-sources
top-route-global: $(TOP_BUILD)/route_global.odb
top-gate: $(TOP_GATE_DIR)/passed

# Detailed routing starts only from a database that met the gate.
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/stamps/route.sha $(TOP_GATE_DIR)/passed
	export TOP_ROUTE_START=detail; $(TOP_STAGE) $(TOP_BUILD)/route.log flow/top/route.tcl

# The routed database, filled and extracted for the ECO round.
$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/stamps/routed.sha
	export TOP_FINAL_FROM=route TOP_FINAL_TO=routed; $(TOP_STAGE) $(TOP_BUILD)/routed.log flow/top/final.tcl

$(TOP_BUILD)/routed.spef: $(TOP_BUILD)/routed.odb ;

# ECO: setup and hold repaired on the routed database's extracted parasitics and the changed nets given
# new guides (eco_global.odb); then every signal net routed again from its guides (eco.odb).
$(TOP_BUILD)/eco_global.odb: $(TOP_BUILD)/stamps/eco_global.sha
	$(TOP_STAGE) $(TOP_BUILD)/eco.log flow/top/eco.tcl

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/stamps/eco.sha
	$(TOP_STAGE) $(TOP_BUILD)/eco_route.log flow/top/eco_route.tcl

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/stamps/final.sha
	export TOP_FINAL_FROM=eco TOP_FINAL_TO=final; $(TOP_STAGE) $(TOP_BUILD)/final.log flow/top/final.tcl

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.odb ;

# CLOSURE ROUND
# Opt-in, and not part of the final database: on the seventh pass it left setup at -510.9 ps at SS against
# -398.8 ps (runs/top_a0_closure.rst). Hold cells that the ECO round put on failing setup paths are taken
# out and hold is repaired again with setup judged in the functional mode, the reset synchronizer gets its
# removal delay (closure_global.odb), every signal net is routed again (closure.odb), and the result is
# filled and extracted (closure_final.odb).
$(TOP_BUILD)/closure_global.odb: $(TOP_BUILD)/stamps/closure_global.sha
	$(TOP_STAGE) $(TOP_BUILD)/closure.log flow/top/closure.tcl

$(TOP_BUILD)/closure.odb: $(TOP_BUILD)/stamps/closure.sha
	export TOP_ECO_ROUTE_FROM=closure_global TOP_ECO_ROUTE_TO=closure; $(TOP_STAGE) $(TOP_BUILD)/closure_route.log flow/top/eco_route.tcl

$(TOP_BUILD)/closure_final.odb: $(TOP_BUILD)/stamps/closure_final.sha
	export TOP_FINAL_FROM=closure TOP_FINAL_TO=closure_final; $(TOP_STAGE) $(TOP_BUILD)/closure_final.log flow/top/final.tcl

# Detailed routing again from the database saved after global route and repair.
top-route-detail:
	export TOP_ROUTE_START=detail; $(TOP_STAGE) $(TOP_BUILD)/route_detail.log flow/top/route.tcl

# Detailed routing straight from the database saved after global route, without repair on its parasitics.
top-route-from-groute:
	export TOP_ROUTE_START=groute; $(TOP_STAGE) $(TOP_BUILD)/route_detail.log flow/top/route.tcl

# GDS
# The kit's cells, the bank's layout and the top's DEF. The SRAM inside the bank has no layout in the kit and
# stays an empty cell, a black box for the checks. The technology file finds its LEFs relative to the DEF's
# folder, so it is written there. The DEF is in nm on the technology file's 0.25 nm grid, and the keep-out's
# routing obstructions have no layer in the stream, so the reader's notes on both are expected.
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(TOP_PLATFORM)/lef/fakeram_256x128.lef $(abspath $(TOP_BANK_LEF))
TOP_GDS_CELLS := $(TOP_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(TOP_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds
TOP_BANK_GDS := build/bank/views/capbuf_bank.gds

$(eval $(call top_stamp,gds,$(TOP_BUILD)/final.def $(TOP_BANK_GDS) $(TOP_BANK_LEF)))

$(TOP_BUILD)/klayout.lyt: $(TOP_PLATFORM)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)
	sed -i 's|<layer-properties_file>.*</layer-properties_file>|<layer-properties_file>$(TOP_PLATFORM)/KLayout/asap7.lyp</layer-properties_file>|' $@

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/stamps/gds.sha $(TOP_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=capbuf -rd in_def=$(TOP_BUILD)/final.def \
		-rd in_files="$(TOP_GDS_CELLS) $(TOP_BANK_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/gds.log 2>&1 || { rm -f $@; tail -n 20 $(TOP_BUILD)/gds.log; exit 1; }
	@if grep -i "warn" $(TOP_BUILD)/gds.log | grep -v -e GDS_ALLOW_EMPTY -e "DEF UNITS does not match reader DBU" \
		-e "purpose 'BLK' - layer is ignored"; then \
		rm -f $@; exit 1; fi

.PHONY: top-cts top-route top-route-detail top-route-from-groute top-routed top-eco-global top-eco top-final top-gds \
	top-closure-global top-closure top-closure-final
top-routed: $(TOP_BUILD)/routed.odb
top-eco-global: $(TOP_BUILD)/eco_global.odb
top-eco: $(TOP_BUILD)/eco.odb
top-closure-global: $(TOP_BUILD)/closure_global.odb
top-closure: $(TOP_BUILD)/closure.odb
top-closure-final: $(TOP_BUILD)/closure_final.odb
top-cts: $(TOP_BUILD)/cts.odb
top-route: $(TOP_BUILD)/route.odb
top-final: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds

# CLOCK PLAN FOR THE PORT REGISTERS
# Measures the leaves above the port registers on the final database at each corner, plans delay stages
# for early leaves and takes a lane or free-flop delay away from late ones (flow/top/clock_plan.py), and
# times the plan as SDF on the same extraction: as planned, with every hold buffer at zero delay, and with
# the hold buffers in the inputs' fanout replaced by whole stages at each input's first cell. It changes no
# database; the figures are in runs/top_a0_clock_plan.rst.
TOP_PLAN_DIR := $(TOP_BUILD)/clock_plan
TOP_PLAN_RUN = TOP_CLOCK_MODE=func TOP_CLOCK_DIR=$(TOP_PLAN_DIR) openroad -no_init -no_splash -threads 2 -exit flow/top/clock_plan.tcl

.PHONY: top-clock-plan
top-clock-plan: $(TOP_BUILD)/final.odb
	@rm -rf $(TOP_PLAN_DIR)
	@mkdir -p $(TOP_PLAN_DIR)
	for corner in SS TT FF; do TOP_CLOCK_CORNER=$$corner $(TOP_PLAN_RUN) > $(TOP_PLAN_DIR)/measure_$$corner.log 2>&1 & done; \
	  failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; exit $$failed
	python3 flow/top/clock_plan.py --dir $(TOP_PLAN_DIR) | tee $(TOP_PLAN_DIR)/plan.log
	for corner in SS TT FF; do TOP_CLOCK_CORNER=$$corner TOP_CLOCK_SDF=$(TOP_PLAN_DIR)/clock_plan_$$corner.sdf \
	  $(TOP_PLAN_RUN) > $(TOP_PLAN_DIR)/after_$$corner.log 2>&1 & done; \
	  failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; exit $$failed
	for corner in SS FF; do TOP_CLOCK_CORNER=$$corner TOP_CLOCK_PATHS=20 TOP_CLOCK_SDF=$(TOP_PLAN_DIR)/clock_plan_hold_free_$$corner.sdf \
	  $(TOP_PLAN_RUN) > $(TOP_PLAN_DIR)/hold_free_$$corner.log 2>&1 & done; \
	  failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; exit $$failed
	python3 flow/top/clock_plan.py --dir $(TOP_PLAN_DIR) --inputs | tee $(TOP_PLAN_DIR)/plan_inputs.log
	for corner in SS TT FF; do TOP_CLOCK_CORNER=$$corner TOP_CLOCK_SDF=$(TOP_PLAN_DIR)/clock_plan_inputs_$$corner.sdf \
	  $(TOP_PLAN_RUN) > $(TOP_PLAN_DIR)/inputs_$$corner.log 2>&1 & done; \
	  failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; exit $$failed
	@grep -h -A7 "port registers" $(TOP_PLAN_DIR)/measure_*.log $(TOP_PLAN_DIR)/after_*.log $(TOP_PLAN_DIR)/hold_free_*.log \
	  $(TOP_PLAN_DIR)/inputs_*.log | grep -v STA-1212
