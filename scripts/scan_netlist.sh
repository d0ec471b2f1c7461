#!/usr/bin/env bash
set -euo pipefail
database=$1
netlist=$2
threads=$3
openroad=${OPENROAD:-openroad}

if [ ! -f "$database" ]; then
  echo "SCAN FAIL no database $database"
  exit 2
fi
command -v "$openroad" > /dev/null || { echo "SCAN FAIL $openroad not found"; exit 2; }

mkdir -p "$(dirname "$netlist")"
rm -f "$netlist"
script=${netlist%.v}.tcl
cat > "$script" <<TCL
read_db $database
write_verilog $netlist
TCL
"$openroad" -exit -no_init -threads "$threads" "$script" > "${netlist%.v}.log" 2>&1 \
  || { tail -n 20 "${netlist%.v}.log"; echo "SCAN FAIL openroad could not write $netlist"; exit 2; }
[ -s "$netlist" ] || { echo "SCAN FAIL openroad wrote no netlist"; exit 2; }
echo "$netlist"
