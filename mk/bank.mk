# BANK PARTITION
# Each stage reruns when the hash of its inputs changes. The hash goes into a
# stamp that is rewritten only on a change, because a fresh checkout gives every
# source a new date.

BANK := build/bank
BANK_FLOW := flow/bank
BANK_ORFS := $(BANK)/orfs
BANK_ORFS_RESULTS := $(BANK_ORFS)/results/asap7/capbuf_bank/base
BANK_THREADS := 8
BANK_RTL := rtl/capbuf_clock_gate.sv rtl/capbuf_sram.sv rtl/capbuf_bank.sv
BANK_COMMON := $(BANK_FLOW)/common.tcl $(BANK_FLOW)/settings.tcl

# Flops without a scan twin, on top of the platform's own list, which this replaces.
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL*

BANK_OPENROAD = openroad -exit -no_init -threads $(BANK_THREADS)

# script, log; a failed stage leaves no database behind
define bank_run
$(BANK_OPENROAD) $(1) > $(2) 2>&1 || { rm -f $@; tail -n 20 $(2); exit 1; }
endef

.PHONY: bank bank-synth bank-place bank-cts bank-route bank-final bank-gds bank-views bank-clock-report \
  bank-report bank-check bank-early bank-image bank-image-routed bank-clean

bank: bank-report bank-check bank-views bank-clock-report

# STAMPS
$(BANK)/%.stamp: bank-always
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out bank-always,$^) | sed 's| .*||'; echo '$(BANK_STAMP_EXTRA)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

.PHONY: bank-always
bank-always:

# SYNTHESIS
$(BANK)/1_synth.stamp: $(BANK_RTL) $(BANK_FLOW)/config.mk constraints/capbuf_bank/func.sdc
$(BANK)/1_synth.stamp: BANK_STAMP_EXTRA = $(BANK_DONT_USE)

$(BANK)/1_synth.odb: $(BANK)/1_synth.stamp
	@mkdir -p $(BANK)/logs
	env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(BANK_FLOW)/config.mk \
	  WORK_HOME=$(CURDIR)/$(BANK_ORFS) NUM_CORES=$(BANK_THREADS) clean_synth
	env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(BANK_FLOW)/config.mk \
	  WORK_HOME=$(CURDIR)/$(BANK_ORFS) NUM_CORES=$(BANK_THREADS) \
	  DONT_USE_CELLS="$(BANK_DONT_USE)" synth > $(BANK)/logs/1_synth.log 2>&1
	cp $(BANK_ORFS_RESULTS)/1_2_yosys.v $(BANK)/1_synth.v
	cp $(BANK_ORFS_RESULTS)/1_synth.odb $@

bank-synth: $(BANK)/1_synth.odb

# OWN STAGES
# stage name, script, previous stage
define bank_stage
$(BANK)/$(1).stamp: $(BANK_FLOW)/$(2).tcl $(BANK_COMMON) $(BANK)/$(3).stamp $(4)

$(BANK)/$(1).odb: $(BANK)/$(1).stamp $(BANK)/$(3).odb
	@mkdir -p $(BANK)/logs $(BANK)/reports
	$$(call bank_run,$(BANK_FLOW)/$(2).tcl,$(BANK)/logs/$(1).log)
endef

$(eval $(call bank_stage,2_1_floorplan,floorplan,1_synth))
$(eval $(call bank_stage,2_2_scan_swap,scan_swap,2_1_floorplan))
$(eval $(call bank_stage,2_3_macros,macros,2_2_scan_swap))
$(eval $(call bank_stage,2_4_pins,pins,2_3_macros))
$(eval $(call bank_stage,2_5_taps,taps,2_4_pins))
$(eval $(call bank_stage,2_6_power,power,2_5_taps))
$(eval $(call bank_stage,3_1_global_place,global_place,2_6_power,constraints/capbuf_bank/func.sdc))
$(eval $(call bank_stage,3_2_scan_stitch,scan_stitch,3_1_global_place))
$(eval $(call bank_stage,3_3_resize,resize,3_2_scan_stitch,constraints/capbuf_bank/func.sdc))

bank-place: $(BANK)/3_3_resize.odb

# CLOCK TREE AND ROUTING
BANK_MODES := constraints/capbuf_bank/func.sdc constraints/capbuf_bank/shift.sdc

$(eval $(call bank_stage,4_1_cts,cts,3_3_resize,constraints/capbuf_bank/func.sdc))
$(eval $(call bank_stage,4_2_cts_repair,cts_repair,4_1_cts,$(BANK_MODES)))

bank-cts: $(BANK)/4_2_cts_repair.odb

$(eval $(call bank_stage,5_1_global_route,global_route,4_2_cts_repair,$(BANK_MODES)))
$(eval $(call bank_stage,5_2_detail_route,detail_route,5_1_global_route))

# Extracted in a session of its own, because extraction drops the router's patches
# from the database that it reads.
$(BANK)/5_2_extract.stamp: $(BANK_FLOW)/extract.tcl $(BANK_COMMON) $(BANK)/5_2_detail_route.stamp

$(BANK)/5_2_detail_route.spef: $(BANK)/5_2_extract.stamp $(BANK)/5_2_detail_route.odb
	$(call bank_run,$(BANK_FLOW)/extract.tcl,$(BANK)/logs/5_2_extract.log)

# The SPEF carries its date, so the stage hashes the extraction's inputs rather than the SPEF itself.
$(eval $(call bank_stage,5_3_vt_swap,vt_swap,5_2_detail_route,$(BANK_MODES) $(BANK)/5_2_extract.stamp))
$(BANK)/5_3_vt_swap.odb: $(BANK)/5_2_detail_route.spef
$(eval $(call bank_stage,5_4_fill,fill,5_3_vt_swap))
$(eval $(call bank_stage,6_final,final,5_4_fill,$(BANK_MODES) constraints/capbuf_bank/capture.sdc))

bank-route: $(BANK)/5_2_detail_route.odb
bank-final: $(BANK)/6_final.odb

# GDS
# The technology file finds its LEFs relative to the DEF's folder, so it is written
# there; streamed with LEFs that it cannot find, the GDS loses its vias with only a warning.
BANK_PLATFORM := $(FLOW_HOME)/platforms/asap7
BANK_LEFS := $(BANK_PLATFORM)/lef/asap7_tech_1x_201209.lef $(BANK_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(BANK_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(BANK_PLATFORM)/lef/fakeram_256x128.lef
BANK_GDS_CELLS := $(BANK_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(BANK_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds

$(BANK)/klayout.lyt: $(BANK_PLATFORM)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(BANK_LEFS) --reference-dir $(BANK)
	sed -i 's|<layer-properties_file>.*</layer-properties_file>|<layer-properties_file>$(BANK_PLATFORM)/KLayout/asap7.lyp</layer-properties_file>|' $@

# The SRAM ships no layout; it stays an empty cell, a black box for the checks. The DEF
# is in nm on the technology file's 0.25 nm grid, so the reader's note on units is expected.
$(BANK)/6_final.gds: $(BANK)/6_final.odb $(BANK)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=capbuf_bank -rd in_def=$(BANK)/6_final.def \
	  -rd in_files="$(BANK_GDS_CELLS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(BANK)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(BANK)/logs/6_gds.log 2>&1 || { rm -f $@; tail -n 20 $(BANK)/logs/6_gds.log; exit 1; }
	@if grep -i "warn" $(BANK)/logs/6_gds.log | grep -v -e GDS_ALLOW_EMPTY -e "DEF UNITS does not match reader DBU"; then \
	  rm -f $@; exit 1; fi

bank-gds: $(BANK)/6_final.gds

# VIEWS FOR THE TOP
# One corner a session, from the routed database and its extracted parasitics. Like every stage, redone when
# the content of its inputs changes, not their dates: a new Liberty view reruns the top from its clock tree.
BANK_VIEWS := $(BANK)/views

$(BANK)/views.stamp: $(BANK_FLOW)/views.tcl $(BANK_COMMON) constraints/capbuf_bank/func.sdc $(BANK)/6_final.stamp

$(BANK_VIEWS)/capbuf_bank_%.lib: $(BANK)/views.stamp $(BANK)/6_final.odb
	@mkdir -p $(@D)
	BANK_VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(call bank_run,$(BANK_FLOW)/views.tcl,$(BANK)/logs/views_$*.log)

$(BANK_VIEWS)/capbuf_bank.lef: $(BANK_VIEWS)/capbuf_bank_ss.lib

$(BANK_VIEWS)/capbuf_bank.gds: $(BANK)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

bank-views: $(foreach corner,ss tt ff,$(BANK_VIEWS)/capbuf_bank_$(corner).lib) $(BANK_VIEWS)/capbuf_bank.lef $(BANK_VIEWS)/capbuf_bank.gds

# CLOCK TREE REPORT
# Latency, skew and slew of the tree at each corner in every mode; fails on a slew over the SDC's clock limit.
BANK_CLOCK_STAGE ?= 6_final

bank-clock-report: $(BANK)/$(BANK_CLOCK_STAGE).odb
	for corner in SS TT FF; do \
	  CLOCK_REPORT_STAGE=$(BANK_CLOCK_STAGE) CLOCK_REPORT_CORNER=$$corner \
	  CLOCK_REPORT_SPEF=$(if $(filter 6_final,$(BANK_CLOCK_STAGE)),$(BANK)/6_final.spef) \
	  $(BANK_OPENROAD) scripts/clock_report.tcl > $(BANK)/logs/clock_report_$(BANK_CLOCK_STAGE)_$$corner.log 2>&1 \
	  || { tail -n 20 $(BANK)/logs/clock_report_$(BANK_CLOCK_STAGE)_$$corner.log; exit 1; }; \
	  grep -E "^(func|shift|capture) " $(BANK)/logs/clock_report_$(BANK_CLOCK_STAGE)_$$corner.log; \
	done

# REPORTS AND CHECKS
$(BANK)/reports/place.stamp: $(BANK_FLOW)/report.tcl $(BANK_COMMON) $(BANK)/3_3_resize.stamp constraints/capbuf_bank/func.sdc

$(BANK)/reports/place_timing.rpt: $(BANK)/reports/place.stamp $(BANK)/3_3_resize.odb
	$(call bank_run,$(BANK_FLOW)/report.tcl,$(BANK)/logs/report.log)

bank-report: $(BANK)/reports/place_timing.rpt

bank-check: $(BANK)/3_3_resize.odb
	$(call bank_run,scripts/check_floorplan.tcl,$(BANK)/logs/check_floorplan.log)

bank-image: $(BANK)/3_3_resize.odb
	$(call bank_run,$(BANK_FLOW)/image.tcl,$(BANK)/logs/image.log)
	klayout -b -nc -r $(BANK_FLOW)/image.py -rd definition=$(BANK)/3_3_resize.def \
	  -rd picture=doc/images/bank_placed.png >> $(BANK)/logs/image.log 2>&1

bank-image-routed: $(BANK)/6_final.odb
	klayout -b -nc -r $(BANK_FLOW)/image.py -rd definition=$(BANK)/6_final.def -rd routed=1 \
	  -rd picture=doc/images/bank_routed.png > $(BANK)/logs/image_routed.log 2>&1

bank-early: $(BANK)/3_3_resize.odb
	signoff run signoff/capbuf_bank.toml --early $(BANK)/3_3_resize.odb

bank-clean:
	rm -rf $(BANK)
