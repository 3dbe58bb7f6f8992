#!/usr/bin/env bash
# CI steps, each a make target, run side by side on cores of their own; the summary line counts them
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status
ci_start=$SECONDS

# Cores
# A flow stage takes eight threads (flow/config.tcl) and the steps beside it two more cores. With no flow stage
# running, CI uses six at most. taskset holds every step to its cores, and signoff takes its job count from them.
read -r -a cpus < <(python3 -c 'import os; print(*sorted(os.sched_getaffinity(0)))')
cores() {
  local list=() index
  for ((index = $1; index < $1 + $2; index++)); do
    list+=("${cpus[index % ${#cpus[@]}]}")
  done
  local IFS=,
  echo "${list[*]}"
}
flow_cores=$(cores 0 8)
side_cores=$(cores 8 2)

# Steps
# Each step leaves its log and a status line in build/ci. A step that needs others waits for their status lines,
# and fails without running when one of them failed.
finish() {
  local name=$1 status=$2 detail=$3
  local text="$status $name ($detail)"
  if [ "$status" = FAIL ] && [ -s "build/ci/$name.log" ]; then
    text+=$'\n'$(tail -15 "build/ci/$name.log" 2> /dev/null | sed 's/^/    /')
  fi
  printf '%s\n' "$text"
  echo "$status $name ($detail)" > "build/ci/$name.status"
}

step() {
  local name=$1 list=$2 start=$SECONDS status=PASS
  shift 2
  taskset -c "$list" "$@" > "build/ci/$name.log" 2>&1 || status=FAIL
  finish "$name" $status "$((SECONDS - start)) s"
}

finished() {
  until [ -e "build/ci/$1.status" ]; do
    sleep 5
  done
}

passed() {
  local name
  for name in "$@"; do
    finished "$name"
    grep -q "^PASS" "build/ci/$name.status" || return 1
  done
}

# step_after NEEDS NAME CORES COMMAND..., with commas between the steps in NEEDS
step_after() {
  local needs=$1
  shift
  if passed ${needs//,/ }; then
    step "$@"
  else
    rm -f "build/ci/$1.log"
    finish "$1" FAIL "not run: needs $needs"
  fi
}

# Stage stamps, once, before the makes that run beside each other
step stamps "$side_cores" make ci-stamps

# Flow to the placed design
(
  step_after stamps synth "$flow_cores" make synth
  step_after synth global-place "$flow_cores" make scan
  step_after global-place place "$flow_cores" make place
) &

# Beside the flow: the model and RTL checks, function sign-off, then the steps that read the synthesized netlist and
# the stitched chains
(
  step model-test "$side_cores" make model-test
  step four-state "$side_cores" make four-state
  step four-state-bad "$side_cores" make four-state-bad
  step latency "$side_cores" make latency
  step latency-bad "$side_cores" make latency-bad
  step function "$side_cores" make function
  step_after synth power-compare "$side_cores" make beside-power-compare
  step_after synth power-compare-bad "$side_cores" make beside-power-compare-bad
  step_after global-place check-scan "$side_cores" make beside-check-scan
  step_after global-place check-scan-bad "$side_cores" make beside-check-scan-bad
  echo done > build/ci/side-lane.status
) &

# Placed timing, one session a mode on two flow cores each, and power with IR drop on the side cores once the steps
# beside the flow are done
finished place
modes=(func shift capture bist)
timing_jobs=()
for index in "${!modes[@]}"; do
  step_after place "timing-${modes[index]}" "$(cores $((2 * index)) 2)" make timing-mode MODE="${modes[index]}" &
  timing_jobs+=($!)
done
(
  finished side-lane
  step_after place ir "$side_cores" make ci-ir
) &
ir_job=$!
wait "${timing_jobs[@]}"
step_after timing-func,timing-shift,timing-capture,timing-bist timing-report "$(cores 0 1)" make ci-timing-report

# Checks on the placed design beside IR drop: the short ones at once, then sign-off's early run on six cores
finished side-lane
check_jobs=()
step_after place slvt "$(cores 0 1)" make beside-check-slvt SLVT_DB=build/rmsc/placed.odb &
check_jobs+=($!)
step_after place slvt-bad "$(cores 1 1)" make beside-check-slvt-bad SLVT_DB=build/rmsc/placed.odb &
check_jobs+=($!)
(
  step_after place utilization-bad "$(cores 2 1)" make beside-check-utilization-bad
  step_after place listed-misses-bad "$(cores 2 1)" make beside-listed-misses-bad
) &
check_jobs+=($!)
wait "${check_jobs[@]}"
step_after place early "$(cores 0 6)" make beside-early &
early_job=$!

# The flow target last: all that it builds is current by then, so it runs the floorplan check and its bad case,
# the second one even when the first fails (-k)
wait "$ir_job" "$early_job"
step_after timing-report,ir flow "$(cores 0 1)" make -k flow
wait

# Summary
steps=(stamps synth global-place place model-test four-state four-state-bad latency latency-bad function
  power-compare power-compare-bad check-scan check-scan-bad timing-func timing-shift timing-capture timing-bist
  timing-report ir early slvt slvt-bad utilization-bad listed-misses-bad flow)
failures=()
for name in "${steps[@]}"; do
  grep -q "^PASS" "build/ci/$name.status" 2> /dev/null || failures+=("$name")
done

grep -h "^mode \|worst drop\|^PASS utilization\|floorplan targets missed" build/flow/reports/placed_timing.txt \
  build/flow/reports/ir.txt build/flow/logs/check_floorplan.log 2> /dev/null
grep -h "^OPEN " build/ci/flow.log 2> /dev/null
echo "ci: ${#steps[@]} steps, $((${#steps[@]} - ${#failures[@]})) passed, ${#failures[@]} failed" \
  "${failures[*]:+(${failures[*]}) }in $((SECONDS - ci_start)) s"
[ "${#failures[@]}" -eq 0 ]
