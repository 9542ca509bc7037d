#!/bin/sh
set -eu
output=$1
kit=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell

sources="$kit/asap7sc7p5t_AO_RVT_TT_201020.v
$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$kit/asap7sc7p5t_OA_RVT_TT_201020.v
$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v
$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
for source in $sources $kit/empty.v; do
    if [ ! -f "$source" ]; then
        echo "FAIL kit model $source is missing" >&2
        exit 1
    fi
done

# the kit's models name the RVT cells only, so the LVT and SLVT cells are
# renamed copies with the same functions
mkdir -p "$(dirname "$output")"
{
    cat $sources
    for flavour in L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" $sources
    done
    cat $kit/empty.v
} > "$output.partial"
mv "$output.partial" "$output"
