# REVISION B0
# The early-read change is a patch on a copy of the A0 sources, which stay as
# they are so that the A0 database can always be rebuilt.

B0 := build/b0
B0_PATCH := eco/b0_early_read.patch

# Each stage is redone when the content of its inputs changes, as the top's stages are.
define b0_stamp
$(B0)/stamps/$(1).sha: $(filter-out build/bank/%,$(2)) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: b0-rtl
b0-rtl: $(B0)/rtl.stamp

$(eval $(call b0_stamp,rtl,$(wildcard rtl/*.sv) $(B0_PATCH)))
$(B0)/rtl.stamp: $(B0)/stamps/rtl.sha
	rm -rf $(B0)/rtl
	mkdir -p $(B0)
	cp -r rtl $(B0)/rtl
	cd $(B0) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(B0_PATCH)
	touch $@

# SYNTHESIS
# The B0 sources go through the A0 top's own configuration, bank view and cell list, so that the two
# netlists differ only where the RTL does.
B0_ROOT := $(abspath .)
B0_ORFS := $(B0_ROOT)/$(B0)/orfs
B0_ORFS_RESULTS := $(B0_ORFS)/results/asap7/capbuf/base
B0_THREADS := 4
B0_SYNTH_FILES = $(abspath $(addprefix $(B0)/rtl/,$(notdir $(TOP_SYNTH_FILES))))

$(eval $(call b0_stamp,synth,$(B0)/stamps/rtl.sha flow/top/config.mk))
$(B0)/synth.v: $(B0)/rtl.stamp $(B0)/stamps/synth.sha
	rm -rf $(B0_ORFS)
	env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(B0_ROOT)/flow/top/config.mk WORK_HOME=$(B0_ORFS) \
		TOP_ROOT=$(B0_ROOT) TOP_RTL_FILES="$(B0_SYNTH_FILES)" TOP_BANK_LIB=$(TOP_BANK_LIB) DONT_USE_CELLS="$(TOP_DONT_USE)" \
		NUM_CORES=$(B0_THREADS) $(B0_ORFS_RESULTS)/1_2_yosys.v
	cp $(B0_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(B0_ORFS)/reports/asap7/capbuf/base/synth_stat.txt $(B0)/synth_stat.txt

.PHONY: b0-synth
b0-synth: $(B0)/synth.v

# CHANGED ENDPOINTS
# The registers, clock gate enables, bank inputs and output ports whose logic differs from A0 to B0. Those
# that neither match in structure nor differ in simulation are proved by Yosys, which takes about ten
# minutes.
B0_LIBERTY = $(sort $(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_[RL]VT_SS_*)))

$(B0)/changes.txt: $(B0)/synth.v flow/b0/cones.py flow/b0/netlist.py
	test -f $(TOP_BUILD)/synth.v
	set -o pipefail; python3 flow/b0/cones.py changes --a0 $(TOP_BUILD)/synth.v --b0 $(B0)/synth.v \
		--liberty $(B0_LIBERTY) $(TOP_BANK_LIB) --changes $@ | tee $(B0)/changes.log

.PHONY: b0-changes
b0-changes: $(B0)/changes.txt

# PATCH
# The base database's connectivity is dumped, the patch script writes the edits with no database open, and
# OpenROAD applies them to a copy of the database, placed and legalized but not routed. The A0 netlist and
# database are read where they stand and are no prerequisites, so that no B0 target rebuilds the top; the
# base database enters by its name and content.
B0_BASE_DB ?= build/top/final.odb
B0_OPENROAD = openroad -no_init -no_splash -threads $(B0_THREADS) -exit -log

$(B0)/base_db.txt: FORCE
	@test -f $(B0_BASE_DB)
	@mkdir -p $(@D)
	@sha256sum $(B0_BASE_DB) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call b0_stamp,base,$(B0)/base_db.txt flow/b0/dump.tcl))
$(B0)/base.txt: $(B0)/stamps/base.sha
	B0_BASE_DB=$(B0_BASE_DB) $(B0_OPENROAD) $(B0)/dump.log flow/b0/dump.tcl

# TERMS
# The change written at the RTL's own signals: each term that B0 adds is formed from A0 database nets, found
# by signature against the A0 sources elaborated with their names, and only the loads of the redriven nets
# move. The second method (runs/b0_patch_second.rst), kept for its record; it does not simulate as B0.
B0_TERMS := $(B0)/terms
B0_REFERENCE_LIBERTY = $(sort $(foreach group,INVBUF SIMPLE SEQ,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_*)))

$(eval $(call b0_stamp,reference,$(wildcard rtl/*.sv) flow/b0/reference.tcl))
$(B0_TERMS)/reference.blif: $(B0)/stamps/reference.sha
	mkdir -p $(@D)
	B0_REFERENCE_LIBERTY="$(B0_REFERENCE_LIBERTY) $(TOP_BANK_LIB)" B0_REFERENCE_FILES="$(TOP_SYNTH_FILES)" \
		B0_REFERENCE_BLIF=$@ yosys -q -l $(B0_TERMS)/reference.log -c flow/b0/reference.tcl

$(B0_TERMS)/edits.txt: $(B0_TERMS)/reference.blif $(B0)/base.txt $(B0)/synth.v flow/b0/terms.py flow/b0/cones.py \
		flow/b0/netlist.py
	set -o pipefail; python3 flow/b0/terms.py --base $(B0)/base.txt --reference $< --b0 $(B0)/synth.v \
		--liberty $(B0_LIBERTY) $(TOP_BANK_LIB) --edits $@.new --work $(B0_TERMS) | tee $(B0_TERMS)/terms.log
	mv $@.new $@

.PHONY: b0-terms
b0-terms: $(B0_TERMS)/edits.txt

# PAIRS
# The stage's method (runs/b0_patch_third.rst): the sequencers' change as substitutions of each complete and
# beyond pair at the loads of their nets, the newest entry's servable flag redriven, and each slot's bounds
# at one net where one explains them. The script fails when the patched netlist does not simulate as B0.
B0_PAIRS := $(B0)/third
B0_PAIRS_INPUTS = $(B0_TERMS)/reference.blif $(B0)/base.txt $(B0)/synth.v flow/b0/terms.py flow/b0/pairs.py \
	flow/b0/cones.py flow/b0/netlist.py
B0_PAIRS_SCRIPT = python3 flow/b0/terms.py --pairs --base $(B0)/base.txt --reference $(B0_TERMS)/reference.blif \
	--b0 $(B0)/synth.v --liberty $(B0_LIBERTY) $(TOP_BANK_LIB)

$(eval $(call b0_stamp,pairs,$(B0_PAIRS_INPUTS)))
$(B0_PAIRS)/edits.txt: $(B0)/stamps/pairs.sha
	mkdir -p $(@D)
	set -o pipefail; $(B0_PAIRS_SCRIPT) --edits $@.new --work $(B0_PAIRS) | tee $(B0_PAIRS)/terms.log
	mv $@.new $@

# A deliberately wrong patch, with reader 0's newest entry left as in A0, for the equivalence check to reject.
B0_WRONG_TERM := u_read_cluster.g_reader[0].u_sequencer.newest_servable

$(B0_PAIRS)/wrong/edits.txt: $(B0)/stamps/pairs.sha
	mkdir -p $(@D)
	set -o pipefail; $(B0_PAIRS_SCRIPT) --edits $@ --work $(@D) --leave-out "$(B0_WRONG_TERM)" | tee $(@D)/terms.log

.PHONY: b0-pairs
b0-pairs: $(B0_PAIRS)/edits.txt

$(eval $(call b0_stamp,patch,$(B0_PAIRS)/edits.txt flow/b0/patch.tcl))
$(B0)/patched.odb: $(B0)/stamps/patch.sha
	B0_BASE_DB=$(B0_BASE_DB) B0_EDITS=$(B0_PAIRS)/edits.txt B0_PATCH_NAME=patched $(B0_OPENROAD) $(B0)/patch.log flow/b0/patch.tcl

$(B0)/patched.v: $(B0)/patched.odb ;

$(B0)/wrong.odb: $(B0_PAIRS)/wrong/edits.txt flow/b0/patch.tcl
	B0_BASE_DB=$(B0_BASE_DB) B0_EDITS=$< B0_PATCH_NAME=wrong $(B0_OPENROAD) $(B0)/wrong.log flow/b0/patch.tcl

.PHONY: b0-patch b0-patch-wrong
b0-patch: $(B0)/patched.odb
b0-patch-wrong: $(B0)/wrong.odb

# CELL LIMIT
# The specification's limit of 400 added or moved top cells, judged on the patch stage's own report.
# B0_CELLS names another report, such as that of tests/cases/b0_patch_small.edits applied as B0_PATCH_NAME=small.
B0_CELL_LIMIT := 400
B0_CELLS ?= $(B0)/reports/patched_cells.txt

.PHONY: b0-patch-cells
b0-patch-cells:
	@test -s $(B0_CELLS) || { echo "B0 PATCH CELLS FAIL: no report $(B0_CELLS)"; exit 1; }
	@count=$$(awk -F '\t' '$$1 == "cells added or moved" {print $$2}' $(B0_CELLS)); \
	test -n "$$count" || { echo "B0 PATCH CELLS FAIL: $(B0_CELLS) gives no count"; exit 1; }; \
	if [ $$count -gt $(B0_CELL_LIMIT) ]; then \
	  echo "B0 PATCH CELLS FAIL: $$count cells added or moved against a limit of $(B0_CELL_LIMIT) ($(B0_CELLS))"; exit 1; \
	fi; \
	echo "B0 PATCH CELLS PASS: $$count cells added or moved against a limit of $(B0_CELL_LIMIT) ($(B0_CELLS))"

# CONES
# The first method (runs/b0_patch_first.rst): the changed endpoints' cones copied from the B0 netlist. The
# cone script proves its patch with Yosys at every endpoint it touches and fails when the patch does not
# simulate as B0; a failed run leaves its edits in edits.txt.new.
B0_CONES := $(B0)/cones

$(B0_CONES)/edits.txt: $(B0)/changes.txt $(B0)/base.txt flow/b0/cones.py flow/b0/netlist.py
	mkdir -p $(@D)/reports
	set -o pipefail; python3 flow/b0/cones.py patch --a0 $(TOP_BUILD)/synth.v --b0 $(B0)/synth.v \
		--changes $(B0)/changes.txt --base $(B0)/base.txt --liberty $(B0_LIBERTY) $(TOP_BANK_LIB) \
		--edits $@.new --reports $(@D)/reports/patched | tee $(@D)/edits.log
	mv $@.new $@

# With the first rectified net left as it was.
$(B0_CONES)/wrong_edits.txt: $(B0)/changes.txt $(B0)/base.txt flow/b0/cones.py flow/b0/netlist.py
	mkdir -p $(@D)/reports
	set -o pipefail; python3 flow/b0/cones.py patch --a0 $(TOP_BUILD)/synth.v --b0 $(B0)/synth.v \
		--changes $(B0)/changes.txt --base $(B0)/base.txt --liberty $(B0_LIBERTY) $(TOP_BANK_LIB) \
		--edits $@ --reports $(@D)/reports/wrong --leave-out 0 | tee $(@D)/wrong_edits.log

$(B0)/cones.odb: $(B0_CONES)/edits.txt flow/b0/patch.tcl
	B0_BASE_DB=$(B0_BASE_DB) B0_EDITS=$< B0_PATCH_NAME=cones $(B0_OPENROAD) $(B0)/cones.log flow/b0/patch.tcl

$(B0)/cones_wrong.odb: $(B0_CONES)/wrong_edits.txt flow/b0/patch.tcl
	B0_BASE_DB=$(B0_BASE_DB) B0_EDITS=$< B0_PATCH_NAME=cones_wrong $(B0_OPENROAD) $(B0)/cones_wrong.log \
		flow/b0/patch.tcl

.PHONY: b0-cones b0-cones-wrong
b0-cones: $(B0)/cones.odb
b0-cones-wrong: $(B0)/cones_wrong.odb

# FROZEN LIST
# The cells that the patch removes or rewires, for the [frozen] table of the sign-off configuration. The file
# is committed as signoff/capbuf_b0_frozen.toml, and sign-off's rebuilt check compares the two.
$(B0)/frozen.toml: $(B0)/patched.odb $(B0)/base_db.txt flow/b0/frozen_except.py
	python3 flow/b0/frozen_except.py --base $(B0)/base_db.txt --removed $(B0)/reports/patched_cells_removed.txt \
		--spares $(B0)/reports/patched_spares.txt --out $@

.PHONY: b0-frozen
b0-frozen: $(B0)/frozen.toml

# LINKED NETLIST
# The synthesized B0 netlist in a database of its own, for sign-off's structure and crossing checks ahead of
# the patch (signoff run signoff/capbuf_b0.toml --only structure,crossings -D stage=synth).
$(B0)/synth.odb: $(B0)/synth.v flow/b0/link.tcl flow/top/libraries.tcl
	TOP_BANK_LEF=$(TOP_BANK_LEF) TOP_BANK_LIB=$(TOP_BANK_LIB) $(B0_OPENROAD) $(B0)/link.log flow/b0/link.tcl

.PHONY: b0-synth-db
b0-synth-db: $(B0)/synth.odb
