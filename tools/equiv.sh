#!/bin/bash
# equivalence of a netlist with the RTL: equiv.sh TOP NETLIST OUT_DIR BLACKBOXES -- RTL_FILES
# reads EQUIV_LIBS (liberty files) and EQUIV_HINTS (synthesis stages folder, optional)
set -euo pipefail
top=$1
netlist=$2
out=$3
boxes=$4
shift 5

rm -rf "$out"
mkdir -p "$out/in"
out=$(cd "$out" && pwd -P)

box_args=()
for box in $boxes; do
  box_args+=(--blackbox "$box")
done
lib_args=()
for lib in $EQUIV_LIBS; do
  lib_args+=(--lib "$lib")
done

# scan outputs are tied low in the RTL and driven by the chains in the netlist
gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out \
  --findings "$out/in/findings.txt" -o "$out/in/ref.v" "$@" > "$out/ref.log" 2>&1
python3 - "$netlist" "$out/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'\boutput(\s+\[[^\]]*\])?\s+scan_out\s*;', lambda m: 'wire%s scan_out;' % (m.group(1) or ''), text)
text = re.sub(r'(module\s+\w+\s*\()([^;]*?)\);', lambda m: m.group(1) + ', '.join(p.strip() for p in m.group(2).split(',') if p.strip() != 'scan_out') + ');', text, count=0)
open(sys.argv[2], 'w').write(text)
PY

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo -n "liberty_files: ["
  first=1
  for lib in $EQUIV_LIBS; do
    [ $first = 1 ] || echo -n ", "
    echo -n "'$lib'"
    first=0
  done
  echo "]"
  echo "mode: replace"
  # an x of the reference (an out-of-range read, a constant x) may take any value
  if grep -q '^x ' "$out/in/findings.txt"; then
    echo "golden_x: dont_care"
  else
    echo "golden_x: free"
  fi
  echo "coarse_cells: true"
  echo "clock: [$EQUIV_CLOCKS]"
  echo "constants: {scan_en: 0}"
  echo "control_rule: off"
  echo "clock_gates: as_enables"
  [ -z "${EQUIV_HINTS:-}" ] || echo "hints: ['$EQUIV_HINTS']"
  echo "report_json: report.json"
  echo "budget_wall_s: ${EQUIV_WALL:-1800}"
  echo "threads: ${EQUIV_THREADS:-8}"
} > "$out/job.yaml"

# the check's own verdict line; a run with no answer gives none and fails
cd "$out"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
case $status in
  0) echo "equivalence of $top: proved: PASS" ;;
  1) echo "equivalence of $top: a difference was reported, see $out/eqcheck.log: FAIL" ;;
  *) echo "equivalence of $top: no answer (exit $status), see $out/eqcheck.log" ;;
esac
exit $status
