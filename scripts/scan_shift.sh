#!/bin/sh
set -u
cd "$(dirname "$0")/.."

database=${1:-build/flow/6_place.odb}
out=build/scan_shift
mkdir -p "$out"
rm -f "$out/seq_delayed.v" "$out/netlist.v" "$out/netlist_rvt.v" "$out/chains.txt" "$out/scan_shift.vvp" "$out/result.txt" "$out"/sim*.log

if [ -z "${FLOW_HOME:-}" ]; then
  echo "scan_shift FAIL FLOW_HOME is not set"
  exit 1
fi
if [ ! -f "$database" ]; then
  echo "scan_shift FAIL no database $database"
  exit 1
fi
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

# NETLIST AND CHAIN TABLE
if ! SCAN_DATABASE=$database SCAN_OUT=$out openroad -no_init -no_splash -exit -threads 4 \
    scripts/write_netlist.tcl >"$out/netlist.log" 2>&1 || [ ! -s "$out/chains.txt" ]; then
  echo "scan_shift FAIL netlist, see $out/netlist.log"
  exit 1
fi

# The kit ships models for RVT only, and the other thresholds share its functions.
sed -E 's/_ASAP7_75t_(SL|L) /_ASAP7_75t_R /' "$out/netlist.v" >"$out/netlist_rvt.v"

# FLOP MODELS
# The kit's models have no delay, so a routed netlist's clock tree puts each flop's edge some delta cycles after
# its neighbour's, and a flop late on the tree can take the value that its predecessor has just shifted in. A
# run-time copy of the sequential models gives every flop and latch output 20 ps, which no zero-delay clock
# path can outrun, so the shift sees the registers as the hardware does.
sed -E 's/^([[:space:]]*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.02 (\2, \3);/' \
  "$cells"/asap7sc7p5t_SEQ_RVT_TT_*.v >"$out/seq_delayed.v"
if [ "$(grep -c 'buf #0.02' "$out/seq_delayed.v")" -lt 20 ]; then
  echo "scan_shift FAIL the flop models were not given their delay"
  exit 1
fi

# SIMULATION
if ! iverilog -g2012 -s scan_shift_tb -o "$out/scan_shift.vvp" \
    tests/scan_shift_tb.sv "$out/netlist_rvt.v" sim/fakeram7_256x256.v sim/fakeregfile_64x64.v \
    "$out/seq_delayed.v" $(ls "$cells"/asap7sc7p5t_*_RVT_TT_*.v | grep -v _SEQ_) >"$out/compile.log" 2>&1; then
  echo "scan_shift FAIL compile, see $out/compile.log"
  exit 1
fi

# Four runs in parallel, each with the random tail on four chains.
for group in 0 1 2 3; do
  vvp -n "$out/scan_shift.vvp" +chains="$out/chains.txt" +group=$group >"$out/sim_$group.log" 2>&1 &
done
wait

for group in 0 1 2 3; do
  grep "^scan_shift " "$out/sim_$group.log" | tail -1
done >"$out/result.txt"
if grep -q "^scan_shift FAIL" "$out/result.txt"; then
  grep "^scan_shift FAIL" "$out/result.txt" | head -1
  exit 1
fi
if [ "$(grep -c "^scan_shift PASS" "$out/result.txt")" -ne 4 ]; then
  echo "scan_shift FAIL no result, see $out/sim_*.log"
  exit 1
fi
head -1 "$out/result.txt" | sed 's/ group [0-9]*$//'
