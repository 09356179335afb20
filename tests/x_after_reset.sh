#!/bin/bash
# Four-state simulation: no control output of kochab_pwc is X or Z once reset has acted.
# Usage: tests/x_after_reset.sh [RTL_DIR]   (RTL_DIR defaults to rtl)
set -e
cd "$(dirname "$0")/.."
rtl_dir=${1:-rtl}
work=build/x_after_reset
mkdir -p $work

# the kit models only the RVT clock gate, so a renamed run-time copy stands in for the LVT cell
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > $work/seq_cells.v

files=$(python3 -c "import json; print(' '.join(f.replace('rtl/', '$rtl_dir/', 1) for f in json.load(open('design.json'))['files']))")
iverilog -g2012 -o $work/sim -s x_after_reset_tb $files \
  model/fakeram_256x128.v model/fakeram_256x64.v model/fakeram7_64x256.v $work/seq_cells.v tests/x_after_reset_tb.v
vvp -n $work/sim | tee $work/sim.log
grep -q "^X CHECK PASS" $work/sim.log
