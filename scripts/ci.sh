#!/bin/bash
# Landing checks: function, the flow at full size through detailed routing,
# the checks on its placed and routed databases, and the broken designs that
# the benches must fail.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
last_ok=1
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    last_ok=1
    passed=$((passed + 1))
    echo "== $name passed in $((SECONDS - start)) s"
  else
    last_ok=0
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name FAILED in $((SECONDS - start)) s"
  fi
}

# The flow stages depend on each other, so a failed stage stops the later ones.
flow_ok=1
flow_step() {
  if [ $flow_ok -eq 1 ]; then
    step "$@"
    [ $last_ok -eq 1 ] || flow_ok=0
  else
    failed=$((failed + 1))
    failures+=("$1 (not run: an earlier stage failed)")
  fi
}

step gates-bad-case make gates-bad
step function signoff run signoff/ptw.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function -j 8

flow_step synthesis make synth THREADS=$threads
flow_step floorplan make floorplan THREADS=$threads
flow_step placement make place THREADS=$threads
flow_step floorplan-check make check-floorplan THREADS=$threads
flow_step floorplan-check-bad-case make check-floorplan-bad THREADS=$threads
flow_step early-signoff-placed signoff run signoff/ptw.toml --early build/flow/3_place.def --out build/signoff/ci-early -j 4
flow_step clock-tree make cts THREADS=$threads
flow_step routing make route THREADS=$threads
flow_step early-signoff-routed signoff run signoff/ptw.toml --early build/flow/5_route.def --out build/signoff/ci-early-routed -j 4
flow_step repair-and-final make final THREADS=$threads
flow_step equivalence make equivalence THREADS=$threads
step equivalence-bad-case make equivalence-bad THREADS=$threads

# OWN CHECKS ON THE FINAL BLOCK
step reserved-tracks make check-tracks LAYOUT_DEF=build/flow/6_final.def THREADS=$threads
step vt-mix make check-vt LAYOUT_DEF=build/flow/6_final.def THREADS=$threads
step utilization make check-utilization LAYOUT_DEF=build/flow/6_final.def THREADS=$threads
step layout-checks-bad-cases make layout-checks-bad LAYOUT_DEF=build/flow/6_final.def THREADS=$threads
step scan-shift make scan-shift SCAN_NETLIST=build/flow/6_final.v
step scan-shift-bad-case make scan-shift-bad SCAN_NETLIST=build/flow/6_final.v
step four-state make four-state
step four-state-bad-case make four-state-bad
step bench-bad-cases make bench-bad

for name in "${failures[@]}"; do echo "failed: $name"; done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
