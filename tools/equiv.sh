#!/usr/bin/env bash
# Equivalence of a routed level to its RTL, run as: tools/equiv.sh key=value ..
set -euo pipefail

# A step that can't run ends in 5, as the checker's own failures do, so that it is never
# taken for a verdict.
fail() {
  echo "equiv.sh: $*" >&2
  exit 5
}

# Settings
declare -A setting=([blackbox]= [fault]= [threads]=8 [budget]=1200)
for word in "$@"; do
  [[ $word =~ ^([a-z_]+)=(.*)$ ]] || fail "'$word' is not a key=value word"
  setting[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
done
for key in level files libs database stages clocks scan_enable scan_outputs out; do
  [[ -n ${setting[$key]:-} ]] || fail "no $key= given"
done
for path in ${setting[libs]} ${setting[database]} ${setting[stages]}; do
  [[ -e $path ]] || fail "$path is missing"
done

# Folders
# The checker refuses paths through a symbolic link and inputs in its working folder, so it
# runs in the real path of out with its inputs in out/in.
top=${setting[level]}
rm -rf "${setting[out]}"
mkdir -p "${setting[out]}/in"
out=$(realpath "${setting[out]}")
libs=$(realpath ${setting[libs]})
stages=$(realpath "${setting[stages]}")

# Reference from the RTL
boxes=()
for module in ${setting[blackbox]}; do
  boxes+=(--blackbox "$module")
done
gatesyn ref --top "$top" $(printf -- '--lib %s ' $libs) "${boxes[@]}" \
  --remove-port "${setting[scan_outputs]}" --findings "$out/in/findings.txt" --threads "${setting[threads]}" \
  -o "$out/in/ref.v" ${setting[files]} > "$out/reference.log" 2>&1 || fail "no reference, see $out/reference.log"

# Netlist copy from the routed database
DATABASE=$(realpath "${setting[database]}") NETLIST=$out/in/net.v SCAN_OUTPUTS=${setting[scan_outputs]} \
  FAULT=${setting[fault]} \
  laypnr -exit -no_init -no_splash -threads "${setting[threads]}" -log "$out/netlist.log" \
  "$(dirname "$0")/equiv.tcl" > /dev/null 2>&1 || fail "no netlist, see $out/netlist.log"
grep -h '^equiv:' "$out/netlist.log"

# Job
# Registers are free, so the claim is at the ports and at the pins of every macro and
# partition. Both designs read the boxes from their Liberty views. With more than one clock
# the control rule is off, so glitches on clocks and resets and the crossings are not judged.
quoted() {
  local items=()
  for item in "$@"; do
    items+=("'$item'")
  done
  local IFS=,
  echo "[${items[*]}]"
}
clocks=(${setting[clocks]})
{
  echo "input_paths: ['in/ref.v', 'in/net.v']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quoted $libs)"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted "${clocks[@]}")"
  if (( ${#clocks[@]} > 1 )); then
    echo "control_rule: off"
  fi
  echo "constants: {${setting[scan_enable]}: 0}"
  echo "hints: ['$stages']"
  echo "threads: ${setting[threads]}"
  echo "budget_wall_s: ${setting[budget]}"
  echo "report_json: 'report.json'"
  echo "log_file: 'check.log'"
} > "$out/job.yaml"

# Check
# Only exit 0 is a pass. A real fault can also end in 2, no answer.
cd "$out"
SECONDS=0
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h 'Verdict:' run.log | sed 's/^.*\] //' || echo "equiv: no verdict, see $out/run.log"
echo "equiv: $top, exit $status after ${SECONDS} s, report in $out"
exit $status
