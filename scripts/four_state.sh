#!/bin/bash
# Usage: SIM="simulator command" scripts/four_state.sh RTL_FILE...
set -u
cd "$(dirname "$0")/.."

work=${FOUR_STATE_DIR:-build/checks/four_state}
limit=${SIM_TIMEOUT:-600}

fail() {
  echo "four-state: FAIL ($1)"
  exit 1
}

[ -n "${SIM:-}" ] || fail "SIM names no simulator"
[ $# -gt 0 ] || fail "no RTL files given"
for file in "$@"; do
  [ -f "$file" ] || fail "missing $file"
done

# FILE LIST
mkdir -p "$work"
{
  printf '%s\n' "$@"
  printf '%s\n' tb/models/*.sv
  echo tests/cases/four_state/four_state_tb.sv
} > "$work/files.f"

# RUN
start=$SECONDS
timeout "$limit" $SIM --top four_state_tb -f "$work/files.f" > "$work/sim.log" 2>&1
status=$?
seconds=$((SECONDS - start))

grep -E '^(ERROR [0-9]|four-state: )' "$work/sim.log"
[ $status -ne 124 ] || fail "no result after $limit s"
grep -q '^FOUR-STATE FAIL' "$work/sim.log" && fail "$(grep -m1 '^FOUR-STATE FAIL' "$work/sim.log"), log $work/sim.log"
grep -q '^FOUR-STATE PASS$' "$work/sim.log" || { tail -20 "$work/sim.log"; fail "the bench did not finish, exit $status"; }
[ $status -eq 0 ] || { tail -20 "$work/sim.log"; fail "the simulator exited $status"; }
echo "four-state: PASS in $seconds s"
