#!/bin/bash
# Disparity latency of the block in pixel clock cycles, worst block of each case, on the top's RTL
set -u -o pipefail
cd "$(dirname "$0")/.."

# The specification's limit, from a block's last pair entering the estimator to the first use of its disparity
LIMIT=12

# Cases, the RTL file list and the build folder may be given in the environment, to run the check on another design
CASES=${LATENCY_CASES:-"small stripe_a stripe_b narrow workload"}
BUILD=${LATENCY_BUILD:-build/latency}
FILES=${DESIGN_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')} || {
  echo "latency: design.json unreadable"
  exit 1
}

mkdir -p "$BUILD"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module rmsc_latency_tb \
    -Mdir "$BUILD/obj" -o rmsc_latency_tb $FILES tb/models/*.v tests/unit/rmsc_kit_cells.v \
    tests/unit/rmsc_latency_tb.sv > "$BUILD/build.log" 2>&1; then
  tail -20 "$BUILD/build.log"
  echo "latency: bench does not build"
  exit 1
fi

# A run that crashes, times out or leaves a block unmeasured prints no pass line and fails the check
worst=-1
status=0
for name in $CASES; do
  log="$BUILD/$name.log"
  timeout 600 "$BUILD/obj/rmsc_latency_tb" +case=tests/cases/$name +limit=$LIMIT > "$log" 2>&1
  code=$?
  figure=$(sed -n 's/^FIGURE disparity_latency_cycles \([0-9]*\)$/\1/p' "$log")
  if [ $code -ne 0 ] || ! grep -q "^LATENCY PASS" "$log" || grep -q "LATENCY FAIL" "$log" || [ -z "$figure" ]; then
    [ $code -ne 0 ] && echo "$name: bench exited with $code"
    grep "LATENCY" "$log" | sed "s/^/$name: /"
    grep "never decoded" "$log" | head -3 | sed "s/^/$name: /"
    status=1
  fi
  if [ -n "$figure" ] && [ "$figure" -gt "$worst" ]; then
    worst=$figure
  fi
  grep -E "^(blocks|measured blocks|late blocks|worst block)" "$log" | sed "s/^/$name: /"
  echo "$name: worst ${figure:-none}"
done

if [ "$worst" -lt 0 ]; then
  echo "latency: nothing measured"
  exit 1
fi
echo "FIGURE disparity_latency_cycles $worst"
if [ "$worst" -gt "$LIMIT" ]; then
  echo "latency: $worst cycles, limit $LIMIT"
  status=1
fi
exit $status
