#!/usr/bin/env bash
# ============================================================================
# prove.sh : port equivalence of one mutant at the specified clocks
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

mutant=$1
expect=${2:-pass}
out=${BUILD:-build}/formal/$mutant
rm -rf "$out"
mkdir -p "$out/mutant"

# Mutated copies, renamed to sit beside the originals
file=$(sed -n "s/.*: edit of \([a-z_]*\.sv\),.*/\1/p" "formal/mutants/$mutant.sed")
case "$file" in
    ring_node.sv|table_port.sv) ;;
    *) echo "$mutant: the proof takes mutants of ring_node.sv or table_port.sv only"; exit 1 ;;
esac
cp rtl/ring_node.sv rtl/table_port.sv "$out/mutant/"
sed -i -f "formal/mutants/$mutant.sed" "$out/mutant/$file"
if cmp -s "rtl/$file" "$out/mutant/$file"; then
    echo "$mutant: the edit changed nothing in $file"
    exit 1
fi
diff "rtl/$file" "$out/mutant/$file" > "$out/mutant.diff" || true
sed -i -e "s/^module ring_node /module ring_node_mutant /" \
       -e "s/^module table_port /module table_port_mutant /" "$out/mutant/"*.sv

# A mutant with lemmas of its own is proven by k-induction, any other by PDR.
lemmas=formal/mutants/$mutant.sv
if [ -f "$lemmas" ]; then
    defines=-DLEMMAS
    engine="smtbmc yices"
else
    lemmas=
    defines=
    engine="abc pdr"
fi

# Original island beside the mutated pair, clocks as edge flags
yosys -q -l "$out/check.log" -p "
    read_slang --top port_check --single-unit $defines \
        rtl/bit_sync.sv rtl/reset_sync.sv rtl/command_fifo.sv rtl/ring_node.sv rtl/table_port.sv \
        $out/mutant/ring_node.sv $out/mutant/table_port.sv formal/island.sv formal/port_check.sv $lemmas
    hierarchy -top port_check
    proc
    flatten
    memory -nomap
    memory_map
    opt_clean
    select -assert-none t:\$dlatch t:\$dffsr t:\$sr t:\$mem_v2
    dffunmap
    select -assert-none t:\$dff t:\$adff t:\$aldff %u %u r:CLK_POLARITY=0 %i
    techmap -map formal/clock_enables.v t:\$dff t:\$adff t:\$aldff
    select -assert-none t:\$dff t:\$adff t:\$aldff t:\$dffe t:\$adffe t:\$sdff t:\$sdffe
    setundef -zero -init
    opt_clean
    write_rtlil $out/check.il"

# A failing mutant's kept counterexample is replayed in place of a new
# search, because PDR takes from 2 to over 30 minutes to find one again. The
# trace must meet every assumption and break a port assertion.
trace=formal/mutants/$mutant.yw
if [ -f "$trace" ] && [ -z "${PROOF_SEARCH:-}" ]; then
    status=UNDECIDED
    if yosys -q -l "$out/replay_assumptions.log" -p "
           read_rtlil $out/check.il
           chformal -lower
           chformal -assert -remove
           chformal -assume -assume2assert
           sim -r $trace -assert -q" > /dev/null 2>&1; then
        yosys -q -l "$out/replay_ports.log" -p "
            read_rtlil $out/check.il
            chformal -lower
            chformal -assume -remove
            sim -r $trace -assert -q" > /dev/null 2>&1 || true
        if grep -q "^ERROR: Assertion .* (formal/port_check.sv:" "$out/replay_ports.log"; then
            status=FAIL
        fi
    fi
    echo "$mutant: $status on its kept trace, expected ${expect^^}"
    grep "^ERROR" "$out/replay_assumptions.log" "$out/replay_ports.log" 2>/dev/null || true
    [ "$status" = "${expect^^}" ]
    exit
fi

# The case that a mutant's lemmas are about must occur on its directed trace,
# which meets every assumption and breaks no assertion.
reach=formal/mutants/$mutant.py
if [ -f "$reach" ]; then
    python3 "$reach" --trace "$out/reach.yw"
    yosys -q -l "$out/reach_assumptions.log" -p "
        read_rtlil $out/check.il
        chformal -lower
        chformal -assert -remove
        chformal -assume -assume2assert
        sim -r $out/reach.yw -assert -q"
    yosys -q -l "$out/reach_assertions.log" -p "
        read_rtlil $out/check.il
        chformal -lower
        chformal -assume -remove
        sim -r $out/reach.yw -assert -q -vcd $out/reach.vcd"
    python3 "$reach" --check "$out/reach.vcd"
fi

# The induction depth covers a late handshake from its start to the read
# that it could hold back, about ten ring cycles.
cat > "$out/proof.sby" <<SBY
[options]
mode prove
depth ${PROOF_DEPTH:-60}

[engines]
$engine

[script]
read_rtlil check.il
prep -top port_check

[files]
$out/check.il
SBY

set +e
timeout "${PROOF_SECONDS:-1800}" sby -f "$out/proof.sby" > "$out/sby.log" 2>&1
set -e
status=$(cat "$out/proof/status" 2>/dev/null || echo UNDECIDED)
status=${status%% *}
echo "$mutant: $status, expected ${expect^^}"
grep -E "summary|DONE" "$out/sby.log" | tail -n 3 || true
[ "$status" = "${expect^^}" ]
