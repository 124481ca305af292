#!/usr/bin/env bash
# =============================================================================
# cell_models.sh
# ASAP7 simulation models for every threshold voltage
# =============================================================================

set -euo pipefail

output=${1:?usage: cell_models.sh OUTPUT_DIRECTORY}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

sources=("$kit"/asap7sc7p5t_*_RVT_*.v "$kit/empty.v")
for source in "${sources[@]}"; do
    [ -f "$source" ] || { echo "cell_models: missing $source" >&2; exit 1; }
done

rm -rf "$output"
mkdir -p "$output"

# The kit gives RVT models only, and the L and SL cells have the same
# function. The UDPs are guarded by defines, so the three copies compile
# together.
#
# A 20 ps delay goes on every flop and latch output. Behind zero-delay clock
# buffers a flop would otherwise switch in the same time step as the clock
# of its neighbour, and which of the two comes first is up to the simulator.
for source in "${sources[@]}"; do
    name=$(basename "$source" .v)
    for vt in R L SL; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
            -e 's/^\(\s*buf\) (\(QN\?\), /\1 #0.02 (\2, /' \
            "$source" > "$output/${name}_$vt.v"
    done
done

delayed=$(grep -c 'buf #0.02' "$output"/asap7sc7p5t_SEQ_*_R.v)
if [ "$delayed" -eq 0 ]; then
    echo "cell_models: no flop output found to delay in the kit's sequential models" >&2
    exit 1
fi
echo "cell_models: ${#sources[@]} kit files in R, L and SL copies, $delayed flop and latch outputs delayed"
