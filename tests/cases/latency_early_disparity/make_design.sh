#!/bin/bash
# Early disparity for the latency check: the resampler's tap stage moves one step later and its delay line grows to
# match, while the disparity keeps its timing, so each block's last pair is filtered with the next block's disparity.
# Writes its rmsc_resampler.sv to the folder given and prints the RTL list with that copy in place of the committed file.
set -eu -o pipefail
cd "$(dirname "$0")/../../.."
out=$1

source=rtl/rmsc_resampler.sv
target=$out/rmsc_resampler.sv
tap_stage=$(sed -n 's/^ *localparam int TAP_STAGE = \([0-9]*\);$/\1/p' "$source")
if [ -z "$tap_stage" ]; then
  echo "early disparity: no TAP_STAGE in $source" >&2
  exit 1
fi

mkdir -p "$out"
sed -e "s/^\( *localparam int TAP_STAGE = \)[0-9]*;/\1$((tap_stage + 1));/" "$source" > "$target"

if ! grep -q "TAP_STAGE = $((tap_stage + 1));" "$target"; then
  echo "early disparity: $source no longer matches the patch" >&2
  exit 1
fi

python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
  | sed "s|rtl/rmsc_resampler.sv|$target|"
