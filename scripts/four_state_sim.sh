#!/usr/bin/env bash
# Four-state reset and traffic simulation of Woodchuck in Icarus
#
#   scripts/four_state_sim.sh [--rtl-only] [--self-test] [--design=design.json] [--work=DIR] [NETLIST.v]

set -euo pipefail

cd "$(dirname "$0")/.."
work=build/checks/four_state
netlist=build/flow/results/ihp-sg13g2/woodchuck/base/1_2_yosys.v
design=design.json
case_name=short

fail() {
  echo "four_state_sim: FAIL: $*" >&2
  exit 1
}

rtl_only=0
self_test=0
for argument in "$@"; do
  case $argument in
    --rtl-only) rtl_only=1 ;;
    --self-test) self_test=1 rtl_only=1 ;;
    --design=*) design=${argument#--design=} ;;
    --work=*) work=${argument#--work=} ;;
    -*) fail "unknown option $argument" ;;
    *) netlist=$argument ;;
  esac
done

# Tools and models
for tool in iverilog vvp python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $kit/sg13g2_io/verilog/sg13g2_io.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
)
for file in "${models[@]}" scripts/gate_sim_cells.v scripts/four_state_tb.sv $design \
  tests/cases/$case_name.in.hex tests/cases/$case_name.out.hex; do
  [ -f "$file" ] || fail "missing $file"
done
if [ $rtl_only -eq 0 ]; then
  [ -f "$netlist" ] || fail "netlist $netlist not found (--rtl-only runs the RTL alone)"
fi

mkdir -p $work
rtl=($(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $design)) \
  || fail "$design has no file list"
[ ${#rtl[@]} -gt 0 ] || fail "$design lists no RTL"

# Self-test
# The overflow register of the pixel port loses its reset, so host_pause
# and host_error stay unknown, which the run must report.
if [ $self_test -eq 1 ]; then
  work=$work/self_test
  mkdir -p $work
  grep -q "^      overflow <= 1'b0;" rtl/wc_pix_port.sv || fail "self-test: no overflow reset in rtl/wc_pix_port.sv"
  grep -v "^      overflow <= 1'b0;" rtl/wc_pix_port.sv > $work/wc_pix_port.sv
  rtl=("${rtl[@]/rtl\/wc_pix_port.sv/$work/wc_pix_port.sv}")
  [[ " ${rtl[*]} " == *" $work/wc_pix_port.sv "* ]] || fail "self-test: $design does not list rtl/wc_pix_port.sv"
  echo "four_state_sim: self-test: reset of the overflow register removed in $work/wc_pix_port.sv"
fi

# One run: build, simulate, judge
run() {
  local name=$1
  shift
  local log=$work/$name.log
  iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o $work/$name.vvp "${models[@]}" "$@" scripts/four_state_tb.sv \
    > $work/${name}_build.log 2>&1 \
    || { grep -v "sorry:" $work/${name}_build.log | tail -20 >&2; fail "$name: iverilog could not build the simulation"; }
  local status=0
  timeout 900 vvp -n $work/$name.vvp +case=$case_name > $log 2>&1 || status=$?
  grep "^FOUR-STATE" $log | sed "s/^/$name: /" || true
  [ $status -eq 0 ] || fail "$name: vvp stopped with status $status (see $log)"
  grep -q "^FOUR-STATE FAIL" $log && fail "$name: unknown outputs after reset (see $log)"
  grep -q "^FOUR-STATE PASS" $log || fail "$name: the testbench did not finish (see $log)"
  return 0
}

run rtl "${rtl[@]}"

# Gate-level copy with the delayed flop wrappers
if [ $rtl_only -eq 0 ]; then
  sed -E 's/^(\s*)sg13g2_(s?dfrbpq_[0-9]+)(\s)/\1wc_sim_\2\3/' "$netlist" > $work/netlist.v
  grep -q "wc_sim_" $work/netlist.v || fail "no sg13g2_dfrbpq or sg13g2_sdfrbpq flops in $netlist"
  run netlist scripts/gate_sim_cells.v $work/netlist.v
fi

echo "four_state_sim: PASS"
