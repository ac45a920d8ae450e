#!/bin/bash
# Four-state reset simulation

# Usage: four_state_sim.sh LANE_NETLIST WORK_DIR
# The top runs from its RTL. The lane runs from its synthesized netlist,
# because Icarus rejects a bit of the output queue's fill marks being driven
# by an assign while the other bits come from a register.
set -u
netlist=${1:-}
work=${2:-build/checks/four_state}
cell_models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

fail() {
  echo "four_state_sim: FAIL $*"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "$netlist" ] && [ -f "$netlist" ] || fail "lane netlist '$netlist' is missing"
[ -d "$cell_models" ] || fail "cell models not found in '$cell_models' (FLOW_HOME unset?)"
memory_models=$(ls tb/models/*.v 2> /dev/null)
[ -n "$memory_models" ] || fail "no memory models in tb/models"
mkdir -p "$work" || fail "cannot create $work"

# Derive LVT and SLVT cell models from the kit's RVT models
# The kit ships behavioural models for RVT only, and the threshold voltage
# does not change a cell's function.
rvt_models="$cell_models/asap7sc7p5t_AO_RVT_TT_201020.v $cell_models/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $cell_models/asap7sc7p5t_OA_RVT_TT_201020.v $cell_models/asap7sc7p5t_SEQ_RVT_TT_220101.v
  $cell_models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
for model in $rvt_models; do
  [ -f "$model" ] || fail "cell model $model is missing"
done
cat $rvt_models > "$work/cells_rvt.v"
for vt in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$work/cells_rvt.v" > "$work/cells_$vt.v"
done
cells="$work/cells_rvt.v $work/cells_L.v $work/cells_SL.v"
echo "four_state_sim: cell models in $work, lane netlist $netlist"

# Compile and run one bench
run_bench() {
  local level=$1
  shift
  echo "four_state_sim: compiling the $level bench"
  if ! iverilog -g2012 -gsupported-assertions -o "$work/$level.vvp" -s four_state_${level}_tb "$@" \
       > "$work/$level.compile.log" 2>&1; then
    grep -i "error" "$work/$level.compile.log" | head -10
    fail "$level bench does not compile, see $work/$level.compile.log"
  fi
  echo "four_state_sim: running the $level bench"
  timeout 600 vvp -n "$work/$level.vvp" > "$work/$level.log" 2>&1
  local status=$?
  grep "^$level:" "$work/$level.log"
  [ $status -eq 0 ] || fail "$level simulation stopped with status $status, see $work/$level.log"
  grep -q "^$level: RESULT PASS" "$work/$level.log"
}

failed=""
run_bench lane scripts/four_state_lane_tb.sv "$netlist" $memory_models $cells || failed="$failed lane"
run_bench top scripts/four_state_top_tb.sv rtl/common/dce_clock_gate.sv rtl/common/dce_clock_mux.sv \
  rtl/top/*.sv "$netlist" $memory_models $cells || failed="$failed top"

if [ -n "$failed" ]; then
  fail "control outputs unknown after reset at:$failed"
fi
echo "four_state_sim: PASS"
