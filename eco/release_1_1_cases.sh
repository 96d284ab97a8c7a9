#!/bin/bash
# Release 1.1's partition RTL on the early-drop cases, which must fail on word 2
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
tree=${ECO_TREE:-build/eco/early_drop/tree}
rtl=${RELEASE_RTL:-.}
build=${ECO_BUILD:-build/eco/early_drop/release_1_1}
run_timeout=120
max_cycles=$(( (1 << 20) - 1 ))

for file in "$tree/tb/lre_partition_tb.sv" "$tree/tests/cases/early_drop/part_beats.hex" \
    "$tree/tests/cases/long_chain/part_beats.hex" "$tree/model/cycle_model.py"; do
  if [ ! -f "$file" ]; then
    echo "FAIL  $file is missing, so release 1.1 was not run"
    exit 1
  fi
done
mkdir -p "$build/logs"

# build
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("designs/lre_partition.json"))["files"]))')
if [ ${#rtl_files[@]} -eq 0 ]; then
  echo "FAIL  no RTL files in designs/lre_partition.json"
  exit 1
fi
echo "building the partition bench of $tree on the RTL in $rtl"
if ! verilator --binary --timing -Wno-fatal -j 4 --top-module lre_partition_tb -Mdir "$build/obj" -o sim \
    "$tree/tb/lre_partition_tb.sv" tb/lre_bank_checks.sv "${rtl_files[@]/#/$rtl/}" rtl/models/*.sv \
    > "$build/logs/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/logs/build.log"
  echo "FAIL  build, see $build/logs/build.log"
  exit 1
fi

# long_chain's count before saturation
# The model takes about 20 s for this region's million cycles.
chain_count=$(python3 - "$tree" <<'PY'
import sys
from pathlib import Path
sys.path.insert(0, str(Path(sys.argv[1]) / "model"))
import cycle_model as cycle
import lre_model as m
records = m.read_hex(Path(sys.argv[1]) / "tests" / "cases" / "long_chain" / "part_beats.hex")
region = m.parse_stream([(r & 0xFFFFFFFF, bool(r >> 32)) for r in records])[0]
print(cycle.simulate(region, m.LANES, cycle.QUEUE_DEPTH, cycle.BUFFER_DEPTH).cycles)
PY
)
if ! [[ "$chain_count" =~ ^[0-9]+$ ]] || [ "$chain_count" -le $max_cycles ]; then
  echo "FAIL  the cycle model gives long_chain '$chain_count' cycles, not more than $max_cycles"
  exit 1
fi
echo "long_chain: the cycle model counts $chain_count cycles, $(( chain_count % (1 << 20) )) modulo 2^20"

# runs
# Each run must stop at word 2 of region 1, and long_chain's word must be the wrapped count.
failed=0
for run in "early_drop +seed=13" "long_chain +seed=14"; do
  name=${run%% *}
  log="$build/logs/$name.log"
  start=$(date +%s%N)
  timeout "$run_timeout" "$build/obj/sim" +test=$run +gaps=0 +cases="$tree/tests/cases" +period_ns=0.87 > "$log" 2>&1
  status=$?
  seconds=$(awk -v ns=$(( $(date +%s%N) - start )) 'BEGIN { printf "%.1f", ns / 1e9 }')
  line=$(grep -m 1 'BENCH FAIL' "$log")
  expected=""
  [ "$name" = long_chain ] && expected=$(( chain_count % (1 << 20) ))
  if [[ "$line" =~ result\ tag\ 1\ reports\ ([0-9]+)\ build\ cycles,\ the\ cycle\ model\ ([0-9]+) ]] && \
      [ "${BASH_REMATCH[1]}" != "${BASH_REMATCH[2]}" ] && \
      { [ -z "$expected" ] || [ "${BASH_REMATCH[1]}" = "$expected" ]; } && \
      ! grep -q 'BENCH PASS' "$log"; then
    printf 'FAILS as it must  %-10s %6s s  %s\n' "$name" "$seconds" "$line"
  else
    reason=${line:-"last line: $(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1) (exit $status)"}
    [ $status -eq 124 ] && reason="killed after $run_timeout s"
    printf 'FAIL  %-10s %6s s  release 1.1 does not fail as expected: %s\n' "$name" "$seconds" "$reason"
    failed=$((failed + 1))
  fi
done

[ $failed -eq 0 ] && echo "release 1.1 fails both early-drop cases on word 2"
[ $failed -eq 0 ]
