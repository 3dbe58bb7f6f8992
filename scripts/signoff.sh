#!/usr/bin/env bash
# Sign-off of the routed level and our own checks on it, each a make target; the summary line counts them
set -u
cd "$(dirname "$0")/.."
stage=${SIGNOFF_STAGE:-final_swap}
steps=build/signoff_steps_$stage
mkdir -p "$steps"

passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$steps/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  tail -4 "$steps/$name.log" | sed 's/^/    /'
}

# The whole sign-off run takes eight cores (SIGNOFF_JOBS), which leaves memory for our own checks beside it on few. A run records its figures in
# runs/signoff.csv when RECORD=1 or when there is no record yet; the file is then committed with the run.
record=()
if [ "${RECORD:-0}" = 1 ] || [ ! -f runs/signoff.csv ]; then
  record=(--record)
fi
signoff run signoff/rmsc.toml -j "${SIGNOFF_JOBS:-8}" -D stage="$stage" --out "build/signoff/rmsc_$stage" "${record[@]}" > $steps/signoff.log 2>&1 &
signoff_job=$!

step final-timing make final-timing
step final-timing-bad make final-timing-bad
step slvt make check-slvt
step slvt-bad make check-slvt-bad
step clock-report make clock-report CLOCK_DB="build/rmsc/$stage.odb"
step scan-shift make scan-shift
step scan-shift-bad make scan-shift-bad
step bist-netlist make bist-netlist
step bist-netlist-fault make bist-netlist-fault
step four-state make four-state
case $stage in
  final | final_swap) step net-names-bad make net-names-bad ;;
esac

if wait "$signoff_job"; then
  verdict=$(tail -1 $steps/signoff.log)
  case "$verdict" in
    "SIGNOFF PASS"*) passed=$((passed + 1)); echo "PASS signoff" ;;
    *) failed=$((failed + 1)); echo "FAIL signoff" ;;
  esac
else
  failed=$((failed + 1))
  echo "FAIL signoff"
fi
grep -E "^(PASS|FAIL|OPEN|N/A) " $steps/signoff.log | sed 's/^/    /'
tail -1 $steps/signoff.log | sed 's/^/    /'

echo "signoff steps: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
