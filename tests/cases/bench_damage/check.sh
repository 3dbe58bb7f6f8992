#!/bin/bash
# The testbench's own checks, each on a bad input on which it must fail. Usage: check.sh [CASE...]
set -u -o pipefail
cd "$(dirname "$0")/../../.."
work=${BENCH_DAMAGE_DIR:-build/bench_damage}
mkdir -p "$work"

lb3_fault="+sram_fault_inst=u_lb3 +sram_fault_addr=77 +sram_fault_bit=5 +sram_fault_value=1"
two_faults="$lb3_fault +sram_fault2_inst=u_map1 +sram_fault2_addr=90 +sram_fault2_bit=13 +sram_fault2_value=0"
all_faulty="+sram_fault_inst=u_ram +sram_fault_addr=255 +sram_fault_bit=22 +sram_fault_value=1"

# Bad inputs: a damaged design from make_design.sh, a case folder whose stripe is too short, or fault plusargs that
# the bench must refuse. Each run must end in BENCH FAIL and print every text listed for it.
# case | damage, or good | plusargs | texts, separated by ;
cases="
busy_drops|busy_drops|+test=two_stripes|STATUS.BUSY read 0 at
stripe_waits|stripe_waits|+test=two_stripes|second stripe started at
log_address|log_address|+test=jtag_bist|want 0 for a macro that passed
log_address_race|log_address|+test=bist_fault $two_faults|want the run's or 0
lowest_bit|lowest_bit|+test=bist_fault $two_faults|macro 11 fails at bit 12, want 13
bist_in_drain|bist_in_drain|+test=jtag_bist|BIST active at
late_request|good|+test=jtag_bist +case_dir=$work/short_cases|too late for the stripe
active_dips|active_dips|+test=jtag_bist|BIST fields 000 from
done_while_running|done_while_running|+test=jtag_bist|want running;while BIST runs, want 0
bist_short|bist_short|+test=jtag_bist|BIST took only
bist_restarts|bist_restarts|+test=jtag_bist|restarted by the second rise
trst_keeps_request|trst_keeps_request|+test=resets|BIST start on the first request after trst_n timed out
trst_keeps_instruction|trst_keeps_instruction|+test=resets|IDCODE after trst_n reads
false_pass|false_pass|+test=bist_fault $two_faults|BIST_PASS read as 1 with pix_rst_n;BIST_STATUS reads pass with pix_rst_n
no_race|no_race|+test=bist_fault $two_faults|no BIST_STATUS capture met pix_rst_n;no STATUS read met pix_rst_n
results_kept|results_kept|+test=bist_fault $two_faults|after pix_rst_n: BIST fields;after pix_rst_n: BIST_STATUS reads 1, want 0
fail_mixed|fail_mixed|+test=bist_fault $all_faulty|BIST_FAIL read at
bist_kept_in_reset|bist_kept_in_reset|+test=narrow,bist_reset|during the reset, gives 00000030;during the reset, gives 00000008;STRIPES reads wrong
bist_kept_in_reset_failing|bist_kept_in_reset|+test=bist_reset $two_faults|during the reset, gives 00000010;BIST_FAIL reads wrong
pass_before_done|pass_before_done|+test=flat,bist_capture|BIST_STATUS captures read pass 1 with done 0
late_update|late_update|+test=framing,bist_update|tck fell in Update-DR gives 0 runs, want 1;from 2 pix_clk cycles on started no passing run;that tck was stopped low in Update-DR
map_word_used|good|+test=bist_fault $lb3_fault +sram_fault2_inst=u_map1 +sram_fault2_addr=5 +sram_fault2_bit=13 +sram_fault2_value=0|the stripe would use a stuck map word
same_macro|good|+test=bist_fault $lb3_fault +sram_fault2_inst=u_lb3 +sram_fault2_addr=90 +sram_fault2_bit=13 +sram_fault2_value=0|both stuck bits in one macro
fault2_incomplete|good|+test=bist_fault $lb3_fault +sram_fault2_inst=u_map1 +sram_fault2_addr=90|sram_fault2_addr or sram_fault2_bit missing
"

bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# Build the bench on the good or a damaged design, once each
build() {
  local damage=$1
  local folder=$work/$damage
  local files
  [ -x "$folder/obj/bench" ] && return 0
  mkdir -p "$folder"
  if [ "$damage" = good ]; then
    files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  else
    files=$(bash tests/cases/bench_damage/make_design.sh "$damage" "$folder/rtl") || return 1
  fi
  verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --top-module rmsc_tb -Mdir "$folder/obj" -o bench \
    tb/models/*.v tests/unit/rmsc_kit_cells.v $files $bench_files < /dev/null > "$folder.build.log" 2>&1
}

# The short stripe: narrow in place of small, so that the stripe ends before a request made in it lands
rm -rf "$work/short_cases"
mkdir -p "$work/short_cases"
cp -r tests/cases/narrow "$work/short_cases/narrow"
cp -r tests/cases/narrow "$work/short_cases/small"

status=0
while IFS='|' read -r name damage plusargs texts; do
  [ -z "$name" ] && continue
  [ $# -gt 0 ] && [[ " $* " != *" $name "* ]] && continue
  log=$work/$name.log
  if ! build "$damage"; then
    echo "$name: the bench does not build ($work/$damage.build.log)"
    status=1
    continue
  fi
  timeout 120 "$work/$damage/obj/bench" +verilator+seed+1 $plusargs +period_ns=0.88888 < /dev/null > "$log" 2>&1
  missed=""
  IFS=';' read -ra wanted <<< "$texts"
  for text in "${wanted[@]}"; do
    grep -qF -- "$text" "$log" || missed="$missed '$text'"
  done
  if ! grep -q "^BENCH FAIL" "$log" || grep -q "^BENCH PASS" "$log" || [ -n "$missed" ]; then
    echo "$name: not caught as expected, missing${missed:- BENCH FAIL} ($log)"
    status=1
  else
    echo "$name: caught, $(grep -F -- "${wanted[0]}" "$log" | head -1 | sed 's/^ *//')"
  fi
done <<< "$cases"
exit $status
