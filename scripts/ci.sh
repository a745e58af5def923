#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "=== $name"
    if "$@" >"$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED ($((SECONDS - started)) s); last lines of $LOGS/$name.log:"
        tail -n 40 "$LOGS/$name.log"
    fi
}

signoff_only() {
    local level=$1 checks=$2
    signoff run "signoff/$level.toml" -j "$THREADS" --only "$checks" --out "build/ci/signoff_${level}_${checks//,/_}"
}

signoff_early() {
    local level=$1 database=$2
    signoff run "signoff/$level.toml" -j "$THREADS" --early "$database" --out "build/ci/signoff_${level}_early"
}

# Function: design, bench, coverage and mutants
step top_function   signoff_only tcu lock,design,bench,coverage,mutants
step part_function  signoff_only tcu_part lock,design,bench

# Register revision 2: design and bench on the patched copy, and the proof
# of its FULL flag with its fault
rev2_function() {
    make rev2-sources && signoff_only tcu_rev2 design,bench
}
step rev2_function  rev2_function
step rev2_formal    make rev2-formal rev2-formal-fault

# Mutants that survived a draw: the bench against each one applied by hand,
# and the proofs of under a minute, of those mutants and of the picks
step mutant_runs    make mutant-runs
step mutant_proofs  make mutant-proofs

# Partition flow through global placement
step part_flow      make part-place THREADS="$THREADS"
step part_floorplan make part-check-floorplan
step part_equiv    make part-equivalence THREADS="$THREADS"

# Top synthesis
step top_synth      make top-synth THREADS="$THREADS"

# Constraints and taps at both levels
step part_early     signoff_early tcu_part build/tcu_part/place.def
step top_early      signoff_early tcu build/tcu/synth.v

echo
if ((failed)); then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
