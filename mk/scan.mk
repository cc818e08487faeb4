# SCAN SHIFT SIMULATION
# Each level's run is followed by one on a copy of its netlist with two scan inputs swapped, which
# must fail, so that a testbench that cannot fail is seen at once.
.PHONY: scan-shift-bank scan-shift-top

scan-shift-bank: build/bank/6_final.odb
	bash scripts/scan_shift.sh bank
	bash scripts/scan_shift.sh bank --bad

scan-shift-top: build/top/final.v build/bank/6_final.odb
	bash scripts/scan_shift.sh top
	bash scripts/scan_shift.sh top --bad
