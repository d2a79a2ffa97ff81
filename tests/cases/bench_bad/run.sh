#!/bin/bash
# Usage: tests/cases/bench_bad/run.sh RTL_FILE...
set -u
cd "$(dirname "$0")/../../.."

work=${BENCH_BAD_DIR:-build/checks/bench_bad}
limit=${SIM_TIMEOUT:-600}
verilator=${VERILATOR:-verilator}
failed=0

fail() {
  echo "bench-bad: FAIL ($1)"
  exit 1
}

command -v "$verilator" > /dev/null || fail "no $verilator"
[ $# -gt 0 ] || fail "no RTL files given"

# The files of a bench top: the main bench's from tb/bench.f, another's from its [[extra_bench]] entry in the
# sign-off configuration.
bench_files() {
  local top=$1
  if [ "$top" = ptw_tb ]; then
    cat tb/bench.f
    return
  fi
  python3 - "$top" <<'PY'
import sys, tomllib
with open("signoff/ptw.toml", "rb") as f:
    config = tomllib.load(f)
benches = [b for b in config.get("extra_bench", []) if b["top"] == sys.argv[1]]
if len(benches) != 1:
    sys.exit(f"{len(benches)} extra benches named {sys.argv[1]} in signoff/ptw.toml")
print("\n".join(benches[0]["files"]))
PY
}

# Copies the RTL into $work/NAME/source, applies the sed scripts to FILE and runs the bench test, which must
# fail with a line that matches PATTERN after the line that matches MARK. TOP names the bench, ptw_tb by default.
run_case() {
  local name=$1 file=$2 edits=$3 test=$4 mark=$5 pattern=$6 top=${7:-ptw_tb}
  local dir=$work/$name
  local copies=()
  local bench
  rm -rf "$dir"
  for source in "${RTL[@]}"; do
    mkdir -p "$dir/source/$(dirname "$source")"
    cp "$source" "$dir/source/$source" || fail "cannot copy $source"
    copies+=("$(realpath "$dir/source/$source")")
  done
  for target in $file; do
    [ -f "$dir/source/$target" ] || fail "$target is not among the RTL files"
  done
  (cd "$dir/source" && eval "$edits") || fail "$name: the edit did not apply"
  for target in $file; do
    cmp -s "$target" "$dir/source/$target" && fail "$name: $target is unchanged"
  done

  # Mutants are judged without the RTL's assertions, so the copy drops them
  perl -0pi -e 's/(\w+:\s*)?assert\s*\((?:[^;])*?\);/begin end/gs' "${copies[@]}"

  bench=$(bench_files "$top") || fail "$name: no files for the bench $top"
  {
    printf '%s\n' "${copies[@]}"
    printf '%s\n' tb/models/*.sv
    printf '%s\n' "$bench"
  } > "$dir/files.f"
  # Built as sign-off builds the bench, since a four-state run stops in init on unknown macro rows first
  "$verilator" --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module "$top" --Mdir "$dir/obj" \
    -o bench -f "$dir/files.f" > "$dir/build.log" 2>&1 || fail "$name: the bench did not build, log $dir/build.log"
  timeout "$limit" "$dir/obj/bench" $test +period_ns=0.9 > "$dir/sim.log" 2>&1
  [ $? -ne 124 ] || fail "$name: no result after $limit s"
  if grep -q '^BENCH PASS' "$dir/sim.log"; then
    echo "bench-bad: $name passed the bench, log $dir/sim.log"
    failed=1
  elif awk -v mark="$mark" -v pattern="$pattern" 'index($0, mark) { seen = 1 } seen && $0 ~ pattern { found = 1 } END { exit !found }' "$dir/sim.log"; then
    echo "bench-bad: $name fails as it must: $(awk -v mark="$mark" -v pattern="$pattern" 'index($0, mark) { seen = 1 } seen && $0 ~ pattern { print; exit }' "$dir/sim.log" | cut -c1-160)"
  else
    tail -5 "$dir/sim.log"
    echo "bench-bad: $name failed, but not as expected, log $dir/sim.log"
    failed=1
  fi
}

RTL=("$@")

# HOST ARBITERS WHOSE POINTER ALSO MOVES WHEN A FLAGGED LOOKUP WINS
run_case host_pointer rtl/xbar/ptw_host_arbiter.sv \
  "sed -i 's/\\.advance(!any_priority),/.advance(1\\x27b1),/' rtl/xbar/ptw_host_arbiter.sv" \
  "+test=workload" "test workload" "host arbitration differs from the rule"

# HOST WALK OF A HOST MISS NOT MARKED AS THE FINAL WALK
run_case walk_final_level rtl/walk/ptw_walk_context.sv \
  "sed -i '/host_page_d = rd_entry\\[39:0\\];/,/final_walk_d = 1.b1;/{/final_walk_d/d}' rtl/walk/ptw_walk_context.sv" \
  "+test=review" "test review" "BENCH ERROR .* walk for .* completed with"

# BANK 3 TAKES THE INIT CLEAR FOR A REWRITE
run_case bank_clear "rtl/bank/ptw_range_bank.sv rtl/ptw.sv" \
  "sed -i -e 's/^  parameter int WAYS = 8\$/  parameter int WAYS = 8,\\n  parameter bit BROKEN = 0/' -e 's/(guest_req.op == BANK_OP_CLEAR)/(BROKEN ? 1\\x27b0 : (guest_req.op == BANK_OP_CLEAR))/' rtl/bank/ptw_range_bank.sv && sed -i 's/ptw_range_bank #(.WAYS(WAYS)) u_bank (/ptw_range_bank #(.WAYS(WAYS), .BROKEN(b == 3)) u_bank (/' rtl/ptw.sv" \
  "+test=reset_core" "core reset with every bank in use" "BENCH ERROR .* got HIT"

# WALK-CACHE COMPARE THAT NEVER LEARNS WHICH PAIR IT READ
run_case walk_cache_pair rtl/walk/ptw_walk_cache.sv \
  "sed -i '/pair_b_d_q <= pair_b_c_q;/d' rtl/walk/ptw_walk_cache.sv" \
  "+test=ring" "test ring" "BENCH ERROR .* a repeated walk made"

# WALK-CACHE PAIR B SET INDEX WITH ONE PREFIX BIT LOST
run_case walk_cache_set rtl/walk/ptw_walk_cache.sv \
  "sed -i 's/assign index_b = prefix\\[7:0\\] ^ prefix\\[15:8\\] ^ prefix\\[23:16\\] ^ {5.d0, prefix\\[26:24\\]}/assign index_b = ((prefix[7:0] ^ prefix[15:8] ^ prefix[23:16] ^ {5\\x27d0, prefix[26:24]}) \\& 8\\x27hFD)/' rtl/walk/ptw_walk_cache.sv" \
  "+test=ring" "test ring" "BENCH ERROR .* after a walk in other sets"

# RETRY FLAGS THAT A CORE RESET LEAVES HELD
run_case retry_flag_reset rtl/xbar/ptw_retry_flags.sv \
  "sed -i 's/^      valid <= .0;\$/      ;/' rtl/xbar/ptw_retry_flags.sv" \
  "+test=retry_flag_reset" "test retry_flag_reset" "BENCH ERROR .*: meeting" ptw_directed_tb

[ $failed -eq 0 ] || fail "a broken design was not caught as expected"
echo "bench-bad: PASS (each broken design fails its bench run)"
