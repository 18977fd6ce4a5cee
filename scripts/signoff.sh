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
jobs=${SIGNOFF_JOBS:-$threads}
rm -f "$log_dir"/*.result
order=()

# A failing check whose name is a key of signoff/pending is open, not failed.
pending_key() {
    grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

# Steps. Each writes its verdict to NAME.result, since some run in the background; the summary reads them in
# the order in which the script names them.
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo PASS > "$log_dir/$name.result"
        echo "PASS  $name  $((SECONDS - start)) s"
        return 0
    fi
    if pending_key "$name"; then
        echo OPEN > "$log_dir/$name.result"
        echo "OPEN  $name  $((SECONDS - start)) s  (listed in signoff/pending)"
    else
        echo FAIL > "$log_dir/$name.result"
        echo "FAIL  $name  $((SECONDS - start)) s"
    fi
    tail -n 15 "$log_dir/$name.log" | sed 's/^/      /'
    return 1
}

# The sign-off command: PASS passes, OPEN is open, anything else fails.
signoff_command() {
    local name=$1 config=$2
    local args=(run "$config" -j "$jobs")
    if [ "${RECORD:-0}" = "1" ]; then
        args+=(--record)
    fi
    local start=$SECONDS
    signoff "${args[@]}" > "$log_dir/$name.log" 2>&1
    local verdict
    verdict=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' "$log_dir/$name.log" | tail -n 1)
    echo "$name: ${verdict:-no verdict}  $((SECONDS - start)) s"
    case "$verdict" in
        "SIGNOFF PASS"*) echo PASS > "$log_dir/$name.result";;
        "SIGNOFF OPEN"*) echo OPEN > "$log_dir/$name.result";;
        *) echo FAIL > "$log_dir/$name.result";;
    esac
}

# Build
if ! step build make --no-print-directory final views spare-inventory THREADS="$threads"; then
    echo "the block did not build; nothing else is judged"
    exit 1
fi

# After the base is built, three strands overlap: the base revision's checks and sign-off, the ECO revision's
# and the metal-only revision's. The ECO builds run in the foreground, one after the other, since both start
# from the same patched RTL and synthesis. Each sign-off command starts once the one before it has ended, so
# that with RECORD=1 only one of them writes runs/signoff.csv at a time. Every check writes into its own
# revision's folders.
base_checks() {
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
}
order+=(scan_shift scan_shift_fails_on_cut_chain reset_xcheck xcheck_fails_without_reset clock_tree
        clock_tree_fails_on_bad_input layout_targets layout_targets_fail_on_bad_input gds_layers
        gds_layers_fail_on_bad_input hand_off_views hand_off_views_fail_on_bad_input abstract_trial
        abstract_trial_fails_on_bad_input eco_provision eco_provision_fails_on_bad_input timing_without_fill
        timing_without_fill_fails_on_bad_input fill_capacitance_report signoff)

# The checks of one ECO revision: $1 is the prefix of the step names, $2 the revision's folder, the rest are
# make settings that point the checks at it.
eco_checks() {
    local prefix=$1 dir=$2
    shift 2
    step ${prefix}_changes                   make --no-print-directory eco-check "$@"
    step ${prefix}_changes_fail_on_bad_input make --no-print-directory eco-check-selftest "$@"
    step ${prefix}_scan_shift                make --no-print-directory eco-scan-sim "$@"
    step ${prefix}_scan_shift_fails_on_cut_chain make --no-print-directory eco-scan-sim-selftest "$@"
    step ${prefix}_clock_tree                make --no-print-directory eco-clock-check "$@"
    step ${prefix}_clock_tree_fails_on_bad_input make --no-print-directory eco-clock-check-selftest "$@"
    step ${prefix}_layout_targets            make --no-print-directory eco-layout-check "$@"
    step ${prefix}_layout_targets_fail_on_bad_input make --no-print-directory eco-layout-check-selftest "$@"
    step ${prefix}_port_timing               make --no-print-directory eco-views-compare "$@"
    step ${prefix}_port_timing_fails_on_bad_input make --no-print-directory eco-views-compare-selftest "$@"
    step ${prefix}_gds_layers                make --no-print-directory gds-check GDS_CHECK_FILE="$dir/final/sarez_scc.gds"
    step ${prefix}_gds_layers_fail_on_bad_input make --no-print-directory gds-check-selftest \
        GDS_CHECK_FILE="$dir/final/sarez_scc.gds" GDS_CHECK_LOG_DIR="$dir"
    step ${prefix}_timing_without_fill       make --no-print-directory fill-bounds FILL_BOUNDS_DB="$dir/final/sarez_scc.odb" \
        FILL_BOUNDS_DIR="$dir/fill_bounds"
    step ${prefix}_timing_without_fill_fails_on_bad_input make --no-print-directory fill-bounds-selftest \
        FILL_BOUNDS_DB="$dir/final/sarez_scc.odb" FILL_BOUNDS_DIR="$dir/fill_bounds"
}
for prefix in eco eco_metal; do
    order+=(${prefix}_build ${prefix}_changes ${prefix}_changes_fail_on_bad_input ${prefix}_scan_shift
            ${prefix}_scan_shift_fails_on_cut_chain ${prefix}_clock_tree ${prefix}_clock_tree_fails_on_bad_input
            ${prefix}_layout_targets ${prefix}_layout_targets_fail_on_bad_input ${prefix}_port_timing
            ${prefix}_port_timing_fails_on_bad_input ${prefix}_gds_layers ${prefix}_gds_layers_fail_on_bad_input
            ${prefix}_timing_without_fill ${prefix}_timing_without_fill_fails_on_bad_input signoff_${prefix})
done

# Base revision: its checks, and the sign-off command
base_checks &
base_checks_pid=$!
signoff_command signoff signoff/sarez_scc.toml &
signoff_pid=$!

# ECO revision, on the base revision's final database
eco_pids=()
if step eco_build make --no-print-directory eco views REVISION=eco VIEWS_DB="$build/eco/final/sarez_scc.odb" \
        VIEWS_FROM=eco-final THREADS="$threads"; then
    eco_checks eco "$build/eco" &
    eco_pids+=($!)
    wait "$signoff_pid"
    signoff_command signoff_eco signoff/sarez_scc_eco.toml &
    signoff_pid=$!
fi

# Metal-only ECO revision, on the base revision's spare cells
metal=(ECO_OUT="$build/eco_metal" ECO_FROM=eco-metal-final ECO_CELL_LIMIT=0 ECO_CHAINS="$build/scan/chains.txt"
       ECO_VIEWS_DIR="$build/views/eco_metal")
if step eco_metal_build make --no-print-directory eco-metal views spare-inventory REVISION=eco_metal \
        VIEWS_DB="$build/eco_metal/final/sarez_scc.odb" VIEWS_FROM=eco-metal-final THREADS="$threads"; then
    eco_checks eco_metal "$build/eco_metal" "${metal[@]}" &
    eco_pids+=($!)
    wait "$signoff_pid"
    signoff_command signoff_eco_metal signoff/sarez_scc_eco_metal.toml &
    signoff_pid=$!
fi
wait "$base_checks_pid" "${eco_pids[@]}" "$signoff_pid"
wait

# Summary, in the order above; a step that did not run (an ECO revision that did not build) has no line.
passed=0
open=0
failed=0
echo
for name in build "${order[@]}"; do
    [ -f "$log_dir/$name.result" ] || continue
    verdict=$(cat "$log_dir/$name.result")
    printf '%-4s  %s\n' "$verdict" "$name"
    case "$verdict" in
        PASS) passed=$((passed + 1));;
        OPEN) open=$((open + 1));;
        *) failed=$((failed + 1));;
    esac
done
echo "$passed passed, $open open, $failed failed"
if [ "$failed" -eq 0 ] && [ "$open" -eq 0 ]; then
    echo "signed off"
else
    echo "not signed off"
fi
[ "$failed" -eq 0 ]
