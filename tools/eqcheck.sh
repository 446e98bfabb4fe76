#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eqcheck.sh   eqcheck of the placed netlist against the RTL
# ----------------------------------------------------------------------------

set -euo pipefail

if [ $# -ne 5 ]; then
  echo "usage: eqcheck.sh TOP SOURCE_LIST DATABASE_OR_NETLIST STAGES WORK" >&2
  exit 2
fi
top=$1
sources=$(realpath "$2")
database=$(realpath "$3")
stages=$(realpath "$4")
work=$5
project=$PWD

kit=$(realpath "$PDK_ROOT")/ihp-sg13g2/libs.ref
pad_library="$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
libraries=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib"
)

# eqcheck refuses a path through a link and inputs in its own folder, so
# it runs in the real folder, with its inputs one folder below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cd "$work"

# ----------------------------------------------------------------------------
# Netlist of the placed database, or a netlist as given
# ----------------------------------------------------------------------------

if [ "${database##*.}" = "v" ]; then
  cp "$database" in/net.v
else
  {
    for library in "${libraries[@]}" "$pad_library"; do
      echo "read_liberty $library"
    done
    echo "read_db $database"
    # Bond pads are metal alone, with no view for the check
    echo 'foreach inst [[ord::get_db_block] getInsts] {'
    echo '  if {[[$inst getMaster] getName] eq "bondpad_70x70"} { odb::dbInst_destroy $inst }'
    echo '}'
    echo "write_verilog $work/in/net.v"
  } > netlist.tcl
  laypnr -exit -no_splash -log netlist.log netlist.tcl > /dev/null
fi

# ----------------------------------------------------------------------------
# Reference from the RTL
# ----------------------------------------------------------------------------

lib_words=()
for library in "${libraries[@]}" "$pad_library"; do
  lib_words+=(--lib "$library")
done
# Paths in the source list count from the project's root
(cd "$project" && gatesyn ref --top "$top" "${lib_words[@]}" -o "$work/in/ref.v" \
  --findings "$work/in/ref.found" -f "$sources") > ref.log 2>&1

cp -r "$stages" in/stages

# eqcheck takes pad cells as boxes, so that the constants below would stop
# at the pads. Both designs and the synthesis stages get the pads as plain
# wires instead.
cat > in/pads.v <<'PADS'
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (input c2p, output pad);
  assign pad = c2p;
endmodule
module sg13g2_IOPadVdd ();
endmodule
module sg13g2_IOPadVss ();
endmodule
module sg13g2_IOPadIOVdd ();
endmodule
module sg13g2_IOPadIOVss ();
endmodule
PADS
for stage in in/stages/*.v; do
  cat in/pads.v >> "$stage"
done

# Where the RTL leaves a value open (a read past the end of an array, an
# undriven net, a full or parallel case), the netlist may take any value.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)[[:space:]]' in/ref.found; then
  golden_x=dont_care
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# Several clocks: crossings and glitches are left to the sign-off checks.
# scan_en low compares the functional paths of the scan flops, and
# test_mode low keeps the stitched chain ends off the shared scan outputs.
# A netlist without chains may leave test_mode free (EQUIV_TEST_MODE=free),
# so that the test logic around the macros is compared too.
constants="scan_en: 0, test_mode: 0"
if [ "${EQUIV_TEST_MODE:-0}" = free ]; then
  constants="scan_en: 0"
fi
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/pads.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/pads.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [core_clk, link_clk, spi_sclk]"
  echo "control_rule: off"
  echo "reset: {rst_n: 0}"
  echo "reset_cycles: 4"
  echo "constants: {$constants}"
  # A layout that copies each unit clock gate into taps of its own
  if [ -n "${EQUIV_CLONED_GATES:-}" ]; then
    echo "cloned_gates: allow"
  fi
  echo "hints: ['in/stages']"
  echo "budget_wall_s: ${EQUIV_WALL_S:-1200}"
  echo "threads: 2"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > job.yaml

# Only exit 0 is a pass: 2 is no answer, which may hide a real fault
eqcheck --config job.yaml
