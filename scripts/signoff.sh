#!/usr/bin/env bash
# ============================================================================
# signoff.sh : rebuild to GDS, then sign-off and own checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
build=${BUILD:-build}
log_dir=$build/signoff_steps
mkdir -p "$log_dir"
passed=0
open=0
failed=0
results=()

# A failing check whose name is a key of signoff/pending is open, not failed.
pending_key() {
    grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

# Steps
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        results+=("PASS  $name")
        echo "PASS  $name  $((SECONDS - start)) s"
        return 0
    fi
    if pending_key "$name"; then
        open=$((open + 1))
        results+=("OPEN  $name")
        echo "OPEN  $name  $((SECONDS - start)) s  (listed in signoff/pending)"
    else
        failed=$((failed + 1))
        results+=("FAIL  $name")
        echo "FAIL  $name  $((SECONDS - start)) s"
    fi
    tail -n 15 "$log_dir/$name.log" | sed 's/^/      /'
    return 1
}

# The sign-off command: PASS passes, OPEN is open, anything else fails.
signoff_command() {
    local name=$1 config=$2
    local args=(run "$config" -j "$threads")
    if [ "${RECORD:-0}" = "1" ]; then
        args+=(--record)
    fi
    signoff "${args[@]}" > "$log_dir/$name.log" 2>&1
    local verdict
    verdict=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' "$log_dir/$name.log" | tail -n 1)
    echo "$name: ${verdict:-no verdict}"
    case "$verdict" in
        "SIGNOFF PASS"*) passed=$((passed + 1)); results+=("PASS  $name");;
        "SIGNOFF OPEN"*) open=$((open + 1)); results+=("OPEN  $name");;
        *) failed=$((failed + 1)); results+=("FAIL  $name");;
    esac
}

# Build
if ! step build make --no-print-directory final views spare-inventory THREADS="$threads"; then
    echo "the block did not build; nothing else is judged"
    exit 1
fi

# Own checks
step scan_shift                      make --no-print-directory scan-sim
step scan_shift_fails_on_cut_chain   make --no-print-directory scan-sim-selftest
step reset_xcheck                    make --no-print-directory xcheck
step xcheck_fails_without_reset      make --no-print-directory xcheck-fails-without-reset
step clock_tree                      make --no-print-directory clock-check
step clock_tree_fails_on_bad_input   make --no-print-directory clock-check-selftest
step layout_targets                  make --no-print-directory layout-check
step layout_targets_fail_on_bad_input make --no-print-directory check-floorplan-selftest
step gds_layers                      make --no-print-directory gds-check
step gds_layers_fail_on_bad_input    make --no-print-directory gds-check-selftest
step hand_off_views                  make --no-print-directory views-check
step hand_off_views_fail_on_bad_input make --no-print-directory views-check-selftest
step abstract_trial                  make --no-print-directory abstract-trial
step abstract_trial_fails_on_bad_input make --no-print-directory abstract-trial-selftest
step eco_provision                   make --no-print-directory provision-check
step eco_provision_fails_on_bad_input make --no-print-directory provision-check-selftest
step timing_without_fill             make --no-print-directory fill-bounds
step timing_without_fill_fails_on_bad_input make --no-print-directory fill-bounds-selftest
step fill_capacitance_report         make --no-print-directory fill-capacitance

# Sign-off command, base revision
signoff_command signoff signoff/sarez_scc.toml

# ECO revision, on the base revision's final database
if step eco_build make --no-print-directory eco views REVISION=eco VIEWS_DB="$build/eco/final/sarez_scc.odb" \
        VIEWS_FROM=eco-final THREADS="$threads"; then
    step eco_changes                   make --no-print-directory eco-check
    step eco_changes_fail_on_bad_input make --no-print-directory eco-check-selftest
    step eco_scan_shift                make --no-print-directory eco-scan-sim
    step eco_scan_shift_fails_on_cut_chain make --no-print-directory eco-scan-sim-selftest
    step eco_clock_tree                make --no-print-directory eco-clock-check
    step eco_clock_tree_fails_on_bad_input make --no-print-directory eco-clock-check-selftest
    step eco_layout_targets            make --no-print-directory eco-layout-check
    step eco_layout_targets_fail_on_bad_input make --no-print-directory eco-layout-check-selftest
    step eco_port_timing               make --no-print-directory eco-views-compare
    step eco_port_timing_fails_on_bad_input make --no-print-directory eco-views-compare-selftest
    step eco_gds_layers                make --no-print-directory gds-check GDS_CHECK_FILE="$build/eco/final/sarez_scc.gds"
    step eco_gds_layers_fail_on_bad_input make --no-print-directory gds-check-selftest GDS_CHECK_FILE="$build/eco/final/sarez_scc.gds"
    step eco_timing_without_fill       make --no-print-directory fill-bounds FILL_BOUNDS_DB="$build/eco/final/sarez_scc.odb" \
        FILL_BOUNDS_DIR="$build/eco/fill_bounds"
    step eco_timing_without_fill_fails_on_bad_input make --no-print-directory fill-bounds-selftest \
        FILL_BOUNDS_DB="$build/eco/final/sarez_scc.odb" FILL_BOUNDS_DIR="$build/eco/fill_bounds"
    signoff_command signoff_eco signoff/sarez_scc_eco.toml
fi

# Metal-only ECO revision, on the base revision's spare cells
metal=(ECO_OUT="$build/eco_metal" ECO_FROM=eco-metal-final ECO_CELL_LIMIT=0 ECO_CHAINS="$build/scan/chains.txt")
if step eco_metal_build make --no-print-directory eco-metal views spare-inventory REVISION=eco_metal \
        VIEWS_DB="$build/eco_metal/final/sarez_scc.odb" VIEWS_FROM=eco-metal-final THREADS="$threads"; then
    step eco_metal_changes             make --no-print-directory eco-check "${metal[@]}"
    step eco_metal_changes_fail_on_bad_input make --no-print-directory eco-check-selftest "${metal[@]}"
    step eco_metal_scan_shift          make --no-print-directory eco-scan-sim "${metal[@]}"
    step eco_metal_scan_shift_fails_on_cut_chain make --no-print-directory eco-scan-sim-selftest "${metal[@]}"
    step eco_metal_clock_tree          make --no-print-directory eco-clock-check "${metal[@]}"
    step eco_metal_clock_tree_fails_on_bad_input make --no-print-directory eco-clock-check-selftest "${metal[@]}"
    step eco_metal_layout_targets      make --no-print-directory eco-layout-check "${metal[@]}"
    step eco_metal_layout_targets_fail_on_bad_input make --no-print-directory eco-layout-check-selftest "${metal[@]}"
    step eco_metal_port_timing         make --no-print-directory eco-views-compare "${metal[@]}" \
        ECO_VIEWS_DIR="$build/views/eco_metal"
    step eco_metal_port_timing_fails_on_bad_input make --no-print-directory eco-views-compare-selftest "${metal[@]}" \
        ECO_VIEWS_DIR="$build/views/eco_metal"
    step eco_metal_gds_layers          make --no-print-directory gds-check GDS_CHECK_FILE="$build/eco_metal/final/sarez_scc.gds"
    step eco_metal_gds_layers_fail_on_bad_input make --no-print-directory gds-check-selftest \
        GDS_CHECK_FILE="$build/eco_metal/final/sarez_scc.gds"
    step eco_metal_timing_without_fill make --no-print-directory fill-bounds FILL_BOUNDS_DB="$build/eco_metal/final/sarez_scc.odb" \
        FILL_BOUNDS_DIR="$build/eco_metal/fill_bounds"
    step eco_metal_timing_without_fill_fails_on_bad_input make --no-print-directory fill-bounds-selftest \
        FILL_BOUNDS_DB="$build/eco_metal/final/sarez_scc.odb" FILL_BOUNDS_DIR="$build/eco_metal/fill_bounds"
    signoff_command signoff_eco_metal signoff/sarez_scc_eco_metal.toml
fi

echo
printf '%s\n' "${results[@]}"
echo "$passed passed, $open open, $failed failed"
if [ "$failed" -eq 0 ] && [ "$open" -eq 0 ]; then
    echo "signed off"
else
    echo "not signed off"
fi
[ "$failed" -eq 0 ]
