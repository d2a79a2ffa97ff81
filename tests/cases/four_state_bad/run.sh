#!/bin/bash
# Usage: SIM="simulator command" tests/cases/four_state_bad/run.sh RTL_FILE...
set -u
cd "$(dirname "$0")/../../.."

work=${FOUR_STATE_BAD_DIR:-build/checks/four_state_bad}
target=rtl/port/ptw_lookup_port.sv

# RTL WITHOUT THE RESET OF THE ENTRY CREDITS
rm -rf "$work/source"
copies=()
for file in "$@"; do
  mkdir -p "$work/source/$(dirname "$file")"
  cp "$file" "$work/source/$file" || { echo "four-state-bad: FAIL (cannot copy $file)"; exit 1; }
  copies+=("$(realpath "$work/source/$file")")
done
[ -f "$work/source/$target" ] || { echo "four-state-bad: FAIL ($target is not among the RTL files)"; exit 1; }

# The credits feed every lookup port's ready. A register that its other
# branch clears while the synchronized reset is still unknown would not do
# here, because RTL simulation takes that branch (rd_link_up is one).
sed -i "/^ *credits_q <= 2'd2;/d" "$work/source/$target"
if cmp -s "$target" "$work/source/$target"; then
  echo "four-state-bad: FAIL (the reset of credits_q was not found)"
  exit 1
fi

# CHECK THAT MUST FAIL
FOUR_STATE_DIR="$work/run" scripts/four_state.sh "${copies[@]}" > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"
if [ $status -eq 0 ]; then
  echo "four-state-bad: FAIL (the check passed RTL whose entry credits have no reset)"
  exit 1
fi
if ! grep -q '_req_ready is' "$work/check.log"; then
  echo "four-state-bad: FAIL (the check failed, but not on a ready output)"
  exit 1
fi
echo "four-state-bad: PASS (the check failed on the broken reset)"
