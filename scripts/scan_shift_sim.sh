#!/usr/bin/env bash
# Scan shift simulation through every chain of a Woodchuck netlist
#
#   scripts/scan_shift_sim.sh [--self-test=cut|swap] [--work=DIR] [NETLIST.v | DESIGN.odb]

set -euo pipefail

cd "$(dirname "$0")/.."
results=build/flow/results/ihp-sg13g2/woodchuck/base
final=build/flow/results/ihp-sg13g2/woodchuck/repair
work=build/checks/scan

fail() {
  echo "scan_shift_sim: FAIL: $*" >&2
  exit 1
}

design=""
fault=""
for argument in "$@"; do
  case $argument in
    --self-test=cut | --self-test=swap) fault=${argument#--self-test=} ;;
    --self-test) fault=cut ;;
    --work=*) work=${argument#--work=} ;;
    -*) fail "unknown option $argument" ;;
    *) design=$argument ;;
  esac
done

# A self-test works in a folder of its own, so that both can run at once
[ -z "$fault" ] || work=$work/self_test_$fault

# Tools and models
for tool in iverilog vvp openroad python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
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
for model in "${models[@]}" scripts/gate_sim_cells.v scripts/scan_shift_tb.sv scripts/scan_chains.tcl; do
  [ -f "$model" ] || fail "missing $model"
done

# Netlist
# Without an argument the final netlist (after the repair stage) is taken, else
# the placed database.
mkdir -p $work
if [ -z "$design" ]; then
  if [ -f $final/6_final.v ]; then
    design=$final/6_final.v
  elif [ -f $results/3_place.odb ]; then
    design=$results/3_place.odb
  else
    fail "neither $final/6_final.v nor $results/3_place.odb exists"
  fi
fi
[ -f "$design" ] || fail "$design not found"
if [ "${design##*.}" = odb ]; then
  netlist=$work/$(basename "$design" .odb).v
  echo "write_verilog $netlist" > $work/write_netlist.tcl
  openroad -exit -no_splash -db "$design" $work/write_netlist.tcl > $work/write_netlist.log 2>&1 \
    || fail "write_verilog from $design failed (see $work/write_netlist.log)"
else
  netlist=$design
fi
echo "scan_shift_sim: netlist $netlist"

# Chain listing
SCAN_DESIGN=$netlist timeout 600 openroad -exit -no_splash scripts/scan_chains.tcl > $work/chains.txt 2>&1 \
  || { grep -v "^\[INFO" $work/chains.txt | tail -20 >&2; fail "scan_chains.tcl rejects $netlist"; }
lengths=()
for chain in 0 1 2 3; do
  length=$(awk -v chain=$chain '$1 == chain && $2 == "pix_d[" chain "]" && $3 == "drop_d[" chain "]" { print $4 }' $work/chains.txt)
  [[ "$length" =~ ^[0-9]+$ ]] || fail "no length for chain $chain in $work/chains.txt"
  lengths+=("$length")
done
longest=$(printf '%s\n' "${lengths[@]}" | sort -n | tail -1)
pattern=$((longest + 64))
shifts=$((pattern + longest + 64))

# Simulation copy
# Scan flops take the delayed wrappers of gate_sim_cells.v. A self-test
# breaks the copy on purpose, so that the run must fail.
python3 - "$netlist" "$work/netlist.v" "$fault" <<'EOF'
import re
import sys

source, target, fault = sys.argv[1:]
text = open(source).read()
text, count = re.subn(r"^(\s*)sg13g2_sdfrbpq_(\d+)(\s)", r"\1wc_sim_sdfrbpq_\2\3", text, flags=re.M)
if count == 0:
    sys.exit("scan_shift_sim: FAIL: no sg13g2_sdfrbpq cells in " + source)

# Scan inputs of every flop, in file order
flop = re.compile(r"^\s*wc_sim_sdfrbpq_\d+\s+(\\\S+|\S+)\s*\(", re.M)
links = []
for match in flop.finditer(text):
    end = text.index(";", match.end())
    scan_in = re.compile(r"\.SCD\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)").search(text, match.end(), end)
    if scan_in:
        links.append((match.group(1), scan_in.start(1), scan_in.end(1), scan_in.group(1)))
if len(links) < 2:
    sys.exit("scan_shift_sim: FAIL: fewer than two scan inputs connected in " + source)

if fault == "cut":
    name, start, end, net = links[len(links) // 2]
    text = text[:start] + "1'b0 " + text[end:]
    print(f"scan_shift_sim: self-test: scan input of {name} cut from {net.strip()}")
elif fault == "swap":
    first = links[len(links) // 4]
    second = links[3 * len(links) // 4]
    text = (text[:first[1]] + second[3] + text[first[2]:second[1]] + first[3] + text[second[2]:])
    print(f"scan_shift_sim: self-test: scan inputs of {first[0]} and {second[0]} exchanged")
open(target, "w").write(text)
EOF

# Build and run
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o $work/scan_shift.vvp \
  "${models[@]}" scripts/gate_sim_cells.v $work/netlist.v scripts/scan_shift_tb.sv > $work/build.log 2>&1 \
  || { grep -v "sorry: ifnone" $work/build.log | tail -20 >&2; fail "iverilog could not build the simulation"; }
log=$work/scan_shift.log
status=0
timeout 1800 vvp -n $work/scan_shift.vvp +pattern=$pattern +shifts=$shifts \
  +expect0=${lengths[0]} +expect1=${lengths[1]} +expect2=${lengths[2]} +expect3=${lengths[3]} > $log 2>&1 || status=$?
grep "^SCAN" $log || true
[ $status -eq 0 ] || fail "vvp stopped with status $status (see $log)"
grep -q "^SCAN FAIL" $log && fail "a chain does not shift (see $log)"
grep -q "^SCAN PASS" $log || fail "the testbench did not finish (see $log)"
echo "scan_shift_sim: PASS, chains of ${lengths[*]} flops as scan_chains.tcl lists them"
