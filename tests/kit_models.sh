#!/bin/sh
# Kit cell models for netlist simulation

set -eu
output=$1
model_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$(dirname "$output")"

# Copy the models once per threshold
# The kit has Verilog models of its RVT cells (_R) only; the LVT (_L) and
# SLVT (_SL) cells of the netlist have the same function.
for suffix in R L SL; do
    for model in "$model_dir"/asap7sc7p5t_*_RVT_*.v; do
        sed "s/_ASAP7_75t_R\\b/_ASAP7_75t_$suffix/g" "$model"
    done
done > "$output.all"

# Keep the first definition of each UDP
# Every model file repeats the same UDPs.
awk '
    /^primitive/ {
        name = $2
        sub(/\(.*/, "", name)
        skip = (name in seen)
        seen[name] = 1
    }
    !skip { print }
    /^endprimitive/ { skip = 0 }
' "$output.all" > "$output"
rm "$output.all"
echo "kit_models: $(grep -c '^module' "$output") cell models, $(grep -c '^primitive' "$output") UDPs in $output"
