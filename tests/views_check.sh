#!/bin/bash
# Reads the hand-off views back: the LEF against the GDS, the timing models against the block's own
# timing at some ports, and the netlists against the RTL top.
# Usage: tests/views_check.sh [VIEWS [WORK]]
set -uo pipefail
cd "$(dirname "$0")/.."
views=${1:-build/views}
work=${2:-build/views_check}
kit=build/kit/asap7
status=0

rm -rf "$work"
mkdir -p "$work"
for file in kochab_pwc.gds kochab_pwc.lef kochab_pwc.v kochab_pwc.pg.v kochab_pwc_func.sdc kochab_pwc_shift.sdc \
  kochab_pwc_ss.lib kochab_pwc_ff.lib kochab_pwc_ss_early.lib kochab_pwc_ff_early.lib \
  kochab_pwc_ss.spef kochab_pwc_ff.spef kochab_pwc_ss.ports kochab_pwc_ff.ports; do
  [ -s "$views/$file" ] || { echo "FAIL no $views/$file"; status=1; }
done
[ $status -eq 0 ] || exit 1
echo "views of $(cat "$views/source" 2>/dev/null)"

# lef against the gds
klayout -b -r tests/views_gds.py -rd gds="$views/kochab_pwc.gds" -rd out="$work/gds.txt" > "$work/gds.log" 2>&1 \
  || { tail -n 5 "$work/gds.log"; status=1; }
VIEWS_TECH_LEF=$kit/lef/asap7_tech_1x_201209.lef VIEWS_LEF=$views/kochab_pwc.lef VIEWS_GDS_SUMMARY=$work/gds.txt \
  openroad -no_init -threads 1 -exit tests/views_lef.tcl > "$work/lef.log" 2>&1 || status=1
grep -E '^(ok  |FAIL|views_lef|\[ERROR)' "$work/lef.log"

# netlists against the rtl top; the clock gate cell stands as a stub, since only the top's ports are wanted
echo '(* blackbox *) module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK); endmodule' > "$work/stubs.v"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
yosys -q -p "read_slang $files model/fakeram_256x128.v model/fakeram_256x64.v model/fakeram7_64x256.v $work/stubs.v --top kochab_pwc; tee -q -o $work/rtl_ports.txt portlist kochab_pwc" \
  > "$work/rtl.log" 2>&1 || { tail -n 5 "$work/rtl.log"; status=1; }
python3 tests/views_ports.py "$work/rtl_ports.txt" "$views/kochab_pwc.v" "$views/kochab_pwc.pg.v" || status=1

# models against the block's timing at the ports, at each corner
awk '$1 ~ /^(input|output|inout)$/ { range = $2 == "[0:0]" ? "" : $2 " "; ports = ports sep $3; sep = ", "
       decl = decl "  " $1 " " range $3 ";\n"; pins = pins psep "." $3 "(" $3 ")"; psep = ", " }
     END { printf "module views_top (%s);\n%s  kochab_pwc block (%s);\nendmodule\n", ports, decl, pins }' "$work/rtl_ports.txt" > "$work/wrapper.v"
grep '^set_clock_uncertainty' flow/constraints/kochab_pwc_func.sdc > "$work/uncertainty.sdc"
for corner in ss ff; do
  echo "model $corner"
  VIEWS_LIB=$views/kochab_pwc_$corner.lib VIEWS_LIB_EARLY=$views/kochab_pwc_${corner}_early.lib \
    VIEWS_WRAPPER=$work/wrapper.v VIEWS_PORT_FIGURES=$views/kochab_pwc_$corner.ports VIEWS_UNCERTAINTY=$work/uncertainty.sdc \
    sta -no_init -exit tests/views_lib.tcl > "$work/lib_$corner.log" 2>&1 || status=1
  grep -E '^(ok  |FAIL|views_lib|Error)' "$work/lib_$corner.log"
done

if [ $status -ne 0 ]; then
  echo "views_check: FAIL"
  exit 1
fi
echo "views_check: passed"
