#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: scripts/scan_shift.sh bank|top [--bad]}
bad=${2:-}
if [ -n "$bad" ] && [ "$bad" != --bad ]; then
    echo "unknown option $bad" >&2
    exit 2
fi
case $level in
    bank)
        design=capbuf_bank
        netlists=("${SCAN_SHIFT_NETLIST:-build/bank/6_final.v}")
        chains=8
        lengths=${SCAN_SHIFT_LENGTHS:-build/bank/logs/3_2_scan_stitch.log}
        ;;
    top)
        design=capbuf
        netlists=("${SCAN_SHIFT_NETLIST:-build/top/final.v}" "${SCAN_SHIFT_BANK_NETLIST:-build/bank/6_final.v}")
        chains=17
        lengths=${SCAN_SHIFT_LENGTHS:-build/top/reports/scan_chains.txt}
        ;;
    *)
        echo "unknown level $level" >&2
        exit 2
        ;;
esac
work=build/scan_shift/$level${bad:+_bad}
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$work"
for file in "${netlists[@]}" "$lengths"; do
    [ -f "$file" ] || { echo "SCAN SHIFT FAIL: $file is missing"; exit 1; }
done

# EXPECTED LENGTHS
# The bank's stitch log says "scan chain N: L flops"; the top's chain report has one row a chain.
sed -n -e 's/^scan chain \([0-9]*\): \([0-9]*\) flops.*/\1 \2/p' -e 's/^\([0-9][0-9]*\)  *clk_[a-z]*  *\([0-9][0-9]*\) .*/\1 \2/p' \
    "$lengths" | sort -n > "$work/chains.txt"
if ! diff -q <(cut -d' ' -f1 "$work/chains.txt") <(seq 0 $((chains - 1))) >/dev/null; then
    echo "SCAN SHIFT FAIL: $lengths does not list chains 0 to $((chains - 1))"
    exit 1
fi
cut -d' ' -f2 "$work/chains.txt" > "$work/lengths.txt"

# Every scan flop must be on a chain: the lengths add up to the scan flops of the netlists, a block's
# counted once for each of its instances. The top's spare flops for the ECO (spare_*) join a chain only
# when the ECO uses them, so they are counted apart.
on_chains=$(awk '{ total += $1 } END { print total }' "$work/lengths.txt")
in_netlists=$(grep '^ *SDFH' "${netlists[0]}" | grep -vc '^ *SDFH[^ ]* spare_' || true)
spares=$(grep -c '^ *SDFH[^ ]* spare_' "${netlists[0]}" || true)
echo "spare scan flops left off the chains: $spares"
if [ "$level" = top ]; then
    banks=$(grep -c '^ *capbuf_bank ' "${netlists[0]}" || true)
    in_netlists=$((in_netlists + banks * $(grep -c '^ *SDFH' "${netlists[1]}")))
fi
echo "scan flops: $in_netlists in the netlists, $on_chains on the chains"
if [ "$on_chains" -ne "$in_netlists" ]; then
    echo "SCAN SHIFT FAIL: $((in_netlists - on_chains)) scan flops are on no chain"
    exit 1
fi

# A run with --bad takes a copy of the netlist with two scan inputs swapped, and passes only if the
# testbench fails it.
if [ -n "$bad" ]; then
    python3 tests/cases/scan_shift_swapped_si.py "${netlists[0]}" "$work/broken.v"
    netlists[0]=$work/broken.v
fi

# CELL MODELS
# Liberty gives every cell but the clock gates, whose model is the bench's own. The SRAM model loses
# its specify block.
liberty=""
for flavour in R L SL; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        file=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_2*.lib* | head -n 1)
        liberty="$liberty read_liberty -ignore_miss_func $file;"
    done
done
yosys -q -p "$liberty write_verilog -noattr $work/cells.v"
sed '/^ *specify/,/^ *endspecify/d' "$platform/verilog/fakeram_256x128.v" > "$work/fakeram_256x128.v"
python3 tb/scan_shift_dut.py --top "$design" --chains "$chains" --output "$work/dut.sv" \
    --models tb/models/ICGx1_ASAP7_75t_R.v "$work/cells.v" "$work/fakeram_256x128.v" -- "${netlists[@]}"

# BUILD AND RUN
verilator --binary -j 3 --timescale 1ns/1ps --top-module scan_shift_tb -GCHAINS="$chains" --Mdir "$work/obj" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    tb/scan_shift_tb.sv "$work/dut.sv" tb/models/ICGx1_ASAP7_75t_R.v "$work/cells.v" "$work/fakeram_256x128.v" \
    "${netlists[@]}" > "$work/build.log" 2>&1 || { tail -n 30 "$work/build.log"; echo "SCAN SHIFT FAIL: the testbench did not build"; exit 1; }
set +e
"$work/obj/Vscan_shift_tb" +lengths="$work/lengths.txt" > "$work/sim.log" 2>&1
status=$?
set -e
grep -E "^(PASS|FAIL|SCAN)|Error|%Fatal" "$work/sim.log" || true

if [ -n "$bad" ]; then
    if [ $status -ne 0 ] && grep -q "^FAIL chain" "$work/sim.log"; then
        echo "broken netlist caught: $(grep -c '^FAIL chain' "$work/sim.log") chains fail"
        exit 0
    fi
    echo "SCAN SHIFT FAIL: the netlist with swapped scan inputs was not caught"
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$work/sim.log"; then
    echo "SCAN SHIFT FAIL: see $work/sim.log"
    exit 1
fi
