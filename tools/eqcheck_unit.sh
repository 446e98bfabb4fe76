#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eqcheck_unit.sh   eqcheck of a gated unit against its ungated RTL
# ----------------------------------------------------------------------------

set -euo pipefail

if [ $# -ne 5 ]; then
  echo "usage: eqcheck_unit.sh UNIT GOLDEN_LIST CANDIDATE_LIST WORK \"CLOCK=RESET ...\"" >&2
  exit 2
fi
unit=$1
golden_list=$(realpath "$2")
candidate_list=$(realpath "$3")
work=$4
domains=$5
project=$PWD

kit=$(realpath "$PDK_ROOT")/ihp-sg13g2/libs.ref
library="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/synth" "$work"/*.json "$work"/*.log "$work"/*.yaml
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Golden from the ungated RTL, candidate synthesized from the gated RTL
# ----------------------------------------------------------------------------

(cd "$project" && gatesyn ref --top "$unit" --lib "$library" -o "$work/in/golden.v" \
  --findings "$work/in/golden.found" -f "$golden_list") > "$work/ref.log" 2>&1

(cd "$project" && gatesyn tools/synth.tcl -top "$unit" -files "$candidate_list" -sdc constraints/tcon_func.sdc \
  -out "$work/synth" -threads 4 -keep "") > "$work/synth.log" 2>&1
cp "$work/synth/$unit.v" "$work/in/candidate.v"

# The gated unit has the test enable of its clock gates as an extra input.
# The golden gets it as an input that nothing reads, and the job holds it
# low, so that the gates are compared in function. Any other extra port is
# refused, because holding it would hide a fault.
python3 - "$work/in/golden.v" "$work/in/candidate.v" "$unit" <<'PY'
import re, sys
golden_path, candidate_path, unit = sys.argv[1:]
header = re.compile(r'^module ' + re.escape(unit) + r'\((.*?)\);\n', re.M | re.S)
golden = open(golden_path).read()
candidate = open(candidate_path).read()
golden_ports = [p.strip() for p in header.search(golden).group(1).split(',')]
candidate_ports = [p.strip() for p in header.search(candidate).group(1).split(',')]
extra = [p for p in candidate_ports if p not in golden_ports]
if [p for p in extra if p != 'scan_en'] or [p for p in golden_ports if p not in candidate_ports]:
    sys.exit('eqcheck_unit: ports differ beyond scan_en: %s' % extra)
if extra:
    match = header.search(golden)
    golden = (golden[:match.start()] + 'module %s(%s, scan_en);\n  input scan_en;\n  wire scan_en;\n'
              % (unit, match.group(1)) + golden[match.end():])
    open(golden_path, 'w').write(golden)
PY

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)[[:space:]]' "$work/in/golden.found"; then
  golden_x=dont_care
fi

# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------

# Register by register first, then with registers free from a reset of
# every domain. The second decides the unit; the first is reported.
clocks=$(for domain in $domains; do printf "%s, " "${domain%%=*}"; done | sed 's/, $//')
resets=$(for domain in $domains; do printf "%s: 0, " "${domain#*=}"; done | sed 's/, $//')

job() {
  local name=$1
  shift
  {
    echo "input_paths:"
    echo "  - ['in/golden.v', 'in/golden.v.boxes']"
    echo "  - ['in/candidate.v', 'in/golden.v.boxes']"
    echo "verilog_design1_top: '$unit'"
    echo "verilog_design2_top: '$unit'"
    echo "liberty_files: ['$library']"
    echo "coarse_cells: true"
    echo "clock: [$clocks]"
    echo "clock_gates: as_enables"
    echo "constants: {scan_en: 0}"
    echo "threads: 2"
    echo "budget_wall_s: ${EQUIV_WALL_S:-1200}"
    echo "report_json: '$name.json'"
    echo "log_file: '$name.log'"
    printf '%s\n' "$@"
  } > "$name.yaml"
}

cd "$work"
job paired "registers: paired" "golden_x: free"
job reset "mode: reset" "golden_x: $golden_x" "reset: {$resets}" "reset_cycles: 4" "crossings: best_effort"

set +e
eqcheck --config paired.yaml > paired.out 2>&1
paired_status=$?
eqcheck --config reset.yaml > reset.out 2>&1
reset_status=$?
set -e

for name in paired reset; do
  echo "eqcheck_unit: $unit $name: $(grep -m 1 -o 'Verdict: .*' $name.out | cut -c 1-600)"
done

# Only exit 0 of the reset job is a pass: 2 is no answer
exit $reset_status
