#!/bin/bash
# Formal check of the register bridge against an edited copy, under the core reset rule
# Usage: scripts/prove_bridge_reset.sh [--check equal|stale|reach] [--edit CASE.sed] [--short-resets] OUT_DIR

set -u

check=equal
edit=
resets=rule
while [ $# -gt 1 ]; do
    case $1 in
        --check) check=$2; shift 2 ;;
        --edit) edit=$2; shift 2 ;;
        --short-resets) resets=short; shift ;;
        *) echo "FAIL bridge proof: unknown option $1"; exit 2 ;;
    esac
done
out=${1:?output folder}
name=$(basename "$out")
limit=${BRIDGE_PROOF_SECONDS:-600}

fail() {
    echo "FAIL $name: $1"
    exit 2
}

command -v sby > /dev/null || fail "sby is not installed"
case $check in
    equal|stale|reach) ;;
    *) fail "unknown check $check" ;;
esac

# The proof reads rtl/. It covers the C0 stepping only while the C0 patch leaves these files alone.
unit_files="rtl/common/reset_sync.sv rtl/common/sync_2ff.sv rtl/common/clock_gate.sv rtl/top/bridge_hclk.sv rtl/top/bridge_core.sv"
for file in $unit_files; do
    test -f "$file" || fail "$file is missing"
    if grep -q "^+++ b/$file" eco/c0.patch; then
        fail "eco/c0.patch changes $file, so the proof no longer covers C0"
    fi
done

# Copies
rm -rf "$out"
mkdir -p "$out/src/original" "$out/src/edited"
cp $unit_files "$out/src/original/"
cp $unit_files "$out/src/edited/"
if [ -n "$edit" ]; then
    test -f "$edit" || fail "$edit is missing"
    for file in "$out"/src/edited/*.sv; do
        sed -i -f "$edit" "$file"
    done
    if diff -r "$out/src/original" "$out/src/edited" > "$out/edit.diff"; then
        fail "$edit changes nothing"
    fi
fi

mode=prove
engine="abc pdr"
defines=
if [ "$check" = stale ]; then
    defines="$defines -DSTALE_COMMAND"
elif [ "$check" = reach ]; then
    mode=cover
    engine="smtbmc yices"
    defines="$defines -DREACH"
fi
if [ "$resets" = short ]; then
    defines="$defines -DSHORT_RESETS"
fi

# Proof job
src=$(realpath "$out/src")
scripts=$(realpath scripts)
sources="reset_sync.sv sync_2ff.sv clock_gate.sv bridge_hclk.sv bridge_core.sv"
cat > "$out/proof.sby" <<SBY
[options]
mode $mode
multiclock on
depth 40

[engines]
$engine

[script]
read_slang --top bridge_unit $(for file in $sources; do printf 'original/%s ' $file; done)bridge_reset_unit.sv bridge_reset_cells.sv
hierarchy -top bridge_unit
proc
flatten
rename bridge_unit original
design -stash original
read_slang --top bridge_unit $(for file in $sources; do printf 'edited/%s ' $file; done)bridge_reset_unit.sv bridge_reset_cells.sv
hierarchy -top bridge_unit
proc
flatten
rename bridge_unit edited
design -stash edited
design -copy-from original -as original original
design -copy-from edited -as edited edited
read_verilog -formal -sv$defines bridge_reset_harness.sv
prep -top bridge_proof

[files]
original $src/original
edited $src/edited
$scripts/bridge_reset_unit.sv
$scripts/bridge_reset_cells.sv
$scripts/bridge_reset_harness.sv
SBY

# Run
# Exit 0 is a proof (or the cover reached) and 1 a counterexample (or the cover not reached).
# Anything else, a time-out or an undecided run included, ends with 2.
start=$(date +%s)
timeout "$limit" sby -f -d "$out/proof" "$out/proof.sby" > "$out/sby.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if [ $status -eq 0 ] && grep -q "DONE (PASS" "$out/sby.log"; then
    if [ "$mode" = cover ]; then
        echo "PASS $name: reached ($check, reset $resets) in $seconds s, trace $out/proof/engine_0/trace0.vcd"
    else
        echo "PASS $name: proved ($check, reset $resets) in $seconds s"
    fi
    exit 0
fi

trace=$out/proof/engine_0/trace.vcd
if [ $status -eq 2 ] && grep -q "DONE (FAIL" "$out/sby.log" && [ -f "$trace" ]; then
    where=$(sed -n 's/.*failed assertion .* at bridge_reset_harness\.sv:\([0-9]*\)\..* step \([0-9]*\).*/\1 \2/p' "$out/sby.log" | head -n 1)
    line=${where% *}
    step=${where#* }
    case $(sed -n "${line:-0}p" scripts/bridge_reset_harness.sv) in
        *outputs_equal*) what="outputs differ" ;;
        *launched*) what="stale command" ;;
        *) fail "a failed assertion that the script does not know, see $out/sby.log" ;;
    esac
    echo "FAIL $name: $what at step $step ($check, reset $resets, $seconds s), trace $trace"
    exit 1
fi

if [ "$mode" = cover ] && [ $status -eq 2 ] && grep -q "unreached cover" "$out/sby.log"; then
    echo "FAIL $name: not reached in 40 steps ($check, reset $resets, $seconds s)"
    exit 1
fi

if [ $status -eq 124 ]; then
    fail "no answer in $limit s"
fi
fail "no proof and no counterexample (sby exit $status), see $out/sby.log"
