#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOGS=build/ci
mkdir -p "$LOGS"
rm -f "$LOGS"/*.result

step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "=== $name"
    if "$@" >"$LOGS/$name.log" 2>&1; then
        echo passed > "$LOGS/$name.result"
        echo "--- $name passed ($((SECONDS - started)) s)"
    else
        echo failed > "$LOGS/$name.result"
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

# Mutants that survived a draw: the bench against each one applied by hand,
# and the proofs of under a minute, of those mutants and of the picks. They
# need no layout, so they run beside the other steps, with their output
# printed after them.
mutant_lane() {
    step mutant_runs    make mutant-runs
    step mutant_proofs  make mutant-proofs
}
mutant_lane > "$LOGS/mutant_lane.out" 2>&1 &
lane=$!

# Function: design, bench, coverage and mutants
step top_function   signoff_only tcu lock,design,bench,coverage,mutants
step part_function  signoff_only tcu_part lock,design,bench

# The project's bench build, with the clock gate checks bound inside the
# design, which the sign-off's bench may not reach
step bench_gates    make bench

# Eligible to export buffer write of uncontended events, and its fault
step export_latency       make check-export-latency
step export_latency_fault make check-export-latency-fault

# Register revision 2: design and bench on the patched copy, and the proof
# of its FULL flag with its fault
rev2_function() {
    make rev2-sources && signoff_only tcu_rev2 design,bench
}
step rev2_function  rev2_function
step rev2_formal    make rev2-formal rev2-formal-fault

# Partition flow through global placement
step part_flow      make part-place THREADS="$THREADS"
step part_floorplan make part-check-floorplan
step part_equiv    make part-equivalence THREADS="$THREADS"

# Top synthesis
step top_synth      make top-synth THREADS="$THREADS"

# Constraints and taps at both levels
step part_early     signoff_early tcu_part build/tcu_part/place.def
step top_early      signoff_early tcu build/tcu/synth.v

wait $lane
cat "$LOGS/mutant_lane.out"

# Verdict
steps=(top_function part_function bench_gates export_latency export_latency_fault rev2_function rev2_formal
       mutant_runs mutant_proofs part_flow part_floorplan part_equiv top_synth part_early top_early)
passed=0
failures=()
for name in "${steps[@]}"; do
    if [ "$(cat "$LOGS/$name.result" 2>/dev/null)" = passed ]; then
        passed=$((passed + 1))
    else
        failures+=("$name")
    fi
done
echo
if ((${#failures[@]})); then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, ${#failures[@]} failed"
((${#failures[@]} == 0))
