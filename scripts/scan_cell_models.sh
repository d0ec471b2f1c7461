#!/usr/bin/env bash
set -euo pipefail
model_dir=$1
output=$2

# The kit ships models of its RVT cells only. The other flavours have the same function, so each file is
# repeated with the cell suffix of each flavour. The kit guards its primitives against a second definition.
files=("$model_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$model_dir"/asap7sc7p5t_SEQ_RVT_TT_220101.v
  "$model_dir"/empty.v)
for file in "${files[@]}"; do
  [ -f "$file" ] || { echo "SCAN FAIL no cell model $file"; exit 2; }
done

mkdir -p "$(dirname "$output")"
: > "$output.new"
for flavour in R L SL; do
  for file in "${files[@]}"; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" >> "$output.new"
  done
done
mv "$output.new" "$output"
echo "$output"
