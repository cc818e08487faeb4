#!/usr/bin/env bash
# Checks of every landing. Each step's output goes to build/ci/STEP.log.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@" >"build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed ($(tail -n 1 "build/ci/$name.log"))"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "   FAILED, last lines:"
        tail -n 20 "build/ci/$name.log" | sed 's/^/   | /'
    fi
}

# LOCK AND MODEL
step lock signoff lock
step model_tests python3 -m pytest -q tests/test_model.py
step cases_current bash scripts/check_cases.sh

# FUNCTION
step top_function signoff run signoff/capbuf.toml --only lock,design,bench,coverage,mutants,faults -j 4 --out build/ci/signoff_top
step b0_rtl make b0-rtl
step b0_function signoff run signoff/capbuf_b0.toml --only lock,design,bench --out build/ci/signoff_b0
step signoff_verdict make check-signoff-verdict
step fourstate bash scripts/fourstate.sh
step bank_function signoff run signoff/capbuf_bank.toml --only lock,design,bench --out build/ci/signoff_bank

# BANK THROUGH GLOBAL PLACEMENT
step bank_place make bank-place
step bank_floorplan make bank-check
step bank_early signoff run signoff/capbuf_bank.toml --early build/bank/3_3_resize.odb --out build/ci/early_bank

# TOP SYNTHESIS
step top_synth make top-synth
step top_early signoff run signoff/capbuf.toml --early build/top/synth.v --out build/ci/early_top
step top_floorplan make top-check-grid

echo "failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
