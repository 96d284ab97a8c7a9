#!/usr/bin/env bash
# Macro model test (design-review R1). Our models must pass; the kit's own
# models, which OR a write into the stored word, must fail the same test.
set -u
cd "$(dirname "$0")/../.."
out=build/macro_test
mkdir -p "$out"
kit=$FLOW_HOME/platforms/asap7/verilog
common=(tests/macros/lre_macro_models_tb.sv rtl/common/lre_sram_256x256.sv rtl/common/lre_sram_256x128.sv
        rtl/common/lre_sram_256x64.sv rtl/common/lre_rf_128x64.sv)

run() {
  local name=$1
  shift
  rm -rf "$out/$name"
  if ! verilator --binary --timing -Wno-fatal --top-module lre_macro_models_tb -Mdir "$out/$name" \
       "${common[@]}" "$@" >"$out/$name.build.log" 2>&1; then
    echo "build of $name failed, see $out/$name.build.log"
    return 2
  fi
  "$out/$name/Vlre_macro_models_tb" >"$out/$name.log" 2>&1
  grep -q "^BENCH PASS$" "$out/$name.log" && return 0
  grep -q "^BENCH FAIL" "$out/$name.log" && return 1
  return 2
}

passed=0
failed=0

run own rtl/models/fakeram7_256x256.sv rtl/models/fakeram_256x128.sv rtl/models/fakeram_256x64.sv \
    rtl/models/fakeregfile_128x64.sv
status=$?
if [ $status -eq 0 ]; then
  echo "own macro models: pass"
  passed=$((passed + 1))
else
  echo "own macro models: FAIL (status $status)"
  failed=$((failed + 1))
fi

run kit "$kit/fakeram7_256x256.v" "$kit/fakeram_256x128.v" "$kit/fakeram_256x64.v" \
    rtl/models/fakeregfile_128x64.sv
status=$?
if [ $status -eq 1 ]; then
  echo "kit macro models: fail as expected ($(grep -c MISMATCH "$out/kit.log") mismatches)"
  passed=$((passed + 1))
else
  echo "kit macro models: not caught (status $status)"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
