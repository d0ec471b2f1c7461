#!/usr/bin/env bash
set -euo pipefail
cells=$1
output=$2
delay=$3

[ -s "$cells" ] || { echo "NETLIST FAIL no cell models $cells"; exit 2; }

# Every flop and latch output switches this long after its clock edge. With no delay at all, a flop on a
# buffered or gated clock samples in the same time step as its driver switches, and a race decides the value.
mkdir -p "$(dirname "$output")"
sed -E "s/^([[:space:]]*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #($delay) (\2, \3);/" "$cells" > "$output.new"
delayed=$(grep -cE "buf #\($delay\) \(QN?, int_fwire_IQN?\);" "$output.new" || true)
left=$(grep -cE "buf \(QN?, int_fwire_IQN?\);" "$output.new" || true)
if [ "${delayed:-0}" -eq 0 ] || [ "${left:-1}" -ne 0 ]; then
  echo "NETLIST FAIL $delayed flop outputs delayed and $left left without delay in $output"
  exit 2
fi
mv "$output.new" "$output"
echo "$output"
