#!/usr/bin/env bash
# ============================================================================
# ci.sh : the checks of every landing, with a pass and fail count
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
log_dir=${BUILD:-build}/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# Steps
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  $((SECONDS - start)) s"
        tail -n 20 "$log_dir/$name.log" | sed 's/^/      /'
    fi
}

step model_checks      python3 model/check_model.py
step vector_cases      python3 model/gen_cases.py --check
step signoff_function  signoff run signoff/sarez_scc.toml -j "$threads" --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step eco_rtl           make --no-print-directory eco-rtl
step signoff_function_eco signoff run signoff/sarez_scc_eco.toml -j "$threads" --only lock,design,bench,coverage,mutants --out build/signoff/ci-function-eco
step spare_mix_current make --no-print-directory spare-mix THREADS="$threads"
step eco_bench_fails_on_base_rtl make --no-print-directory eco-bench-selftest THREADS="$threads"
step mutant_port_proofs make --no-print-directory formal
step reset_xcheck      make --no-print-directory xcheck
step xcheck_fails_without_reset make --no-print-directory xcheck-fails-without-reset
step reset_race        make --no-print-directory reset-race
step reset_race_fails_unmended make --no-print-directory reset-race-selftest
step flow              make --no-print-directory ci-flow THREADS="$threads"
step floorplan_check_fails_on_bad_input make --no-print-directory check-floorplan-selftest
step signoff_early     signoff run signoff/sarez_scc.toml -j "$threads" --early build/place/sarez_scc.odb --out build/signoff/ci-early

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
