#!/bin/bash
# Late disparity for the latency check: the resampler registers disp_dh and disp_dv the given number of extra steps
# (default 3) before its tap decode, and leaves its tap stage, delay line and confidence where they are. Writes its
# rmsc_resampler.sv to the folder given and prints the RTL list with that copy in place of the committed file.
set -eu -o pipefail
cd "$(dirname "$0")/../../.."
out=$1
stages=${2:-3}
if ! [[ $stages =~ ^[1-9][0-9]*$ ]]; then
  echo "late disparity: stages must be a positive number, not $stages" >&2
  exit 1
fi

source=rtl/rmsc_resampler.sv
target=$out/rmsc_resampler.sv

# Decode inputs moved onto the last copy of a register chain
mkdir -p "$out"
sed -e 's/^\( *\.disp_\(dh\|dv\) *\)(disp_\(dh\|dv\)),$/\1(disp_\3_late),/' \
    -e '/^  \/\/ Tap decode, one copy per row group/i\
  // Disparity, late by STAGES_LATE steps\
  localparam int STAGES_LATE = '"$stages"';\
\
  logic [15:0] disp_late [STAGES_LATE];\
  logic [7:0]  disp_dh_late;\
  logic [7:0]  disp_dv_late;\
\
  always_ff @(posedge gclk) begin\
    disp_late[0] <= {disp_dv, disp_dh};\
    for (int stage = 1; stage < STAGES_LATE; stage++) begin\
      disp_late[stage] <= disp_late[stage-1];\
    end\
  end\
\
  assign {disp_dv_late, disp_dh_late} = disp_late[STAGES_LATE-1];\
' "$source" > "$target"

# Both decode inputs must be on the late copy and the tap stage unchanged, or the copy is not the late design
if [ "$(grep -c '^ *\.disp_\(dh\|dv\) *(disp_\(dh\|dv\)_late),$' "$target")" -ne 2 ] \
    || ! grep -q 'disp_late\[STAGES_LATE-1\];$' "$target" \
    || [ "$(grep -c '^ *localparam int TAP_STAGE = ' "$target")" -ne 1 ] \
    || ! diff <(grep '^ *localparam int TAP_STAGE = ' "$source") <(grep '^ *localparam int TAP_STAGE = ' "$target") \
       > /dev/null; then
  echo "late disparity: $source no longer matches the patch" >&2
  exit 1
fi

python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
  | sed "s|rtl/rmsc_resampler.sv|$target|"
