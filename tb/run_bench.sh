#!/bin/bash
# Builds both testbenches in Verilator and runs every run of each
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
build=${BENCH_BUILD:-build/bench}
threads=${BENCH_THREADS:-4}
period_ns=0.87
run_timeout=120

# BENCH_CASES points the runs at another folder of cases, for bring-up only.
extra=""
[ -n "${BENCH_CASES:-}" ] && extra="+cases=$BENCH_CASES"
mkdir -p "$build/logs"

# bench settings from the design files
# Prints the bench top, its files, the RTL files and the plusargs entries,
# one a line, each block ended by a line holding only "--".
bench_settings() {
  python3 - "$1" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(bench["top"])
print("--")
print("\n".join(bench["files"]))
print("--")
print("\n".join(design["files"]))
print("--")
print("\n".join(bench["plusargs"]))
print("--")
EOF
}

passed=0
failed=0

run_bench() {
  local design=$1
  local name=$2
  local settings top
  local -a bench_files=() rtl_files=() runs=()
  local block=0

  if ! settings=$(bench_settings "$design"); then
    echo "FAIL  $name: can't read the bench settings of $design"
    failed=$((failed + 1))
    return
  fi
  while IFS= read -r line; do
    if [ "$line" = "--" ]; then
      block=$((block + 1))
      continue
    fi
    case $block in
      0) top=$line ;;
      1) bench_files+=("$line") ;;
      2) rtl_files+=("$line") ;;
      3) runs+=("$line") ;;
    esac
  done <<< "$settings"

  # build
  local log="$build/logs/$name.build.log"
  echo "building $name ($top)"
  # The probes and checks are bound into the design, which the sign-off bench may not reach, so
  # only this script compiles them.
  local -a probe_files=(tb/lre_bank_checks.sv)
  [ "$top" = lre_top_tb ] && probe_files+=(tb/lre_port_probe.sv tb/lre_dispatch_checks.sv)
  if ! verilator --binary --timing -Wno-fatal -j "$threads" --top-module "$top" -Mdir "$build/$name" -o sim \
      "${bench_files[@]}" "${probe_files[@]}" "${rtl_files[@]}" rtl/models/*.sv > "$log" 2>&1; then
    grep -m 5 '%Error' "$log"
    for run in "${runs[@]}"; do
      echo "FAIL  $name $run: build failed, see $log"
      failed=$((failed + 1))
    done
    return
  fi

  # runs
  for run in "${runs[@]}"; do
    local label
    label=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$build/logs/$name.$label.log"
    local start seconds status last
    start=$(date +%s%N)
    timeout "$run_timeout" "$build/$name/sim" $run $extra +period_ns=$period_ns > "$log" 2>&1
    status=$?
    seconds=$(awk -v ns=$(( $(date +%s%N) - start )) 'BEGIN { printf "%.1f", ns / 1e9 }')

    # Verilator's own closing notes start with "- " and are skipped.
    last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
    # A run without its bound checks would pass without them.
    local probes_found=1
    [ "$top" = lre_top_tb ] && ! grep -q '^partition port probes: 4$' "$log" && probes_found=0
    local bank_checks
    bank_checks=$(grep -c '^bank clock check in ' "$log")
    [ "$bank_checks" -eq 0 ] && probes_found=0
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ $probes_found -eq 1 ] && \
        ! grep -q -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log"; then
      printf 'PASS  %-10s %-32s %6s s  %s\n' "$name" "$label" "$seconds" \
        "$(grep -m 1 '^FIGURE' "$log")"
      passed=$((passed + 1))
    else
      local reason
      reason=$(grep -m 1 -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log")
      [ -z "$reason" ] && [ $probes_found -eq 0 ] && reason="bound checks missing ($bank_checks bank clock checks)"
      [ -z "$reason" ] && [ $status -eq 124 ] && reason="killed after $run_timeout s"
      [ -z "$reason" ] && reason="last line: $last (exit $status)"
      printf 'FAIL  %-10s %-32s %6s s  %s\n' "$name" "$label" "$seconds" "$reason"
      failed=$((failed + 1))
    fi
  done
}

run_bench designs/lre_partition.json partition
run_bench design.json top

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
