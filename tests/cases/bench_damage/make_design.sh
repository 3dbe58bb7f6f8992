#!/bin/bash
# Damaged copies of the RTL, one for each rule that a check of the testbench guards. Writes the changed files of the
# damage named to the folder given and prints the RTL list with those copies in place of the committed files.
set -eu -o pipefail
cd "$(dirname "$0")/../../.."
name=$1
out=$2

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
mkdir -p "$out"

# One sed edit on the copy of an RTL file, which must change it
damage() {
  local file=$1
  local edit=$2
  local target=$out/$file
  local before
  if [ ! -f "$target" ]; then
    cp "rtl/$file" "$target"
    files=$(echo "$files" | sed "s|rtl/$file|$target|")
  fi
  before=$(md5sum < "$target")
  sed -i -e "$edit" "$target"
  if [ "$(md5sum < "$target")" = "$before" ]; then
    echo "bench damage $name: rtl/$file no longer matches its edit" >&2
    exit 1
  fi
}

case $name in
  # BUSY falls while two stripes are in flight
  busy_drops)
    damage rmsc_sequencer.sv 's/^  assign busy = (in_flight != 2.d0);$/  assign busy = in_flight[0];/'
    ;;
  # A new stripe waits for the last beat of the one before
  stripe_waits)
    damage rmsc_sequencer.sv 's/^\(  assign open = ~in_running & ~reading\) & /\1 \& ~busy \& /'
    ;;
  # A line-buffer log resets to address 64
  log_address)
    damage rmsc_lb_sram.sv "s/^      bist_fail_addr <= 8'd0;$/      bist_fail_addr <= 8'd64;/"
    ;;
  # The map collars report the even bit of a failing pair of bits
  lowest_bit)
    damage rmsc_map_sram.sv 's/^\(          index\[j\] = \)found\[2\*j\] ? /\1(found[2*j] | (level == 0)) ? /'
    ;;
  # BIST is granted once the input has ended, while the stripe still drains
  bist_in_drain)
    damage rmsc_sequencer.sv 's/^  assign grant = bist_waiting & ~bist_running & closed;$/  assign grant = bist_waiting \& ~bist_running \& ~in_running;/'
    ;;
  # BIST_ACTIVE falls in the upper half of every march element
  active_dips)
    damage rmsc.sv 's/^  assign bist_active_status = bist_active & (&bist_active_held);$/  assign bist_active_status = bist_active \& (\&bist_active_held) \& ~bist_addr[7];/'
    ;;
  # A second rise of the request during a run restarts it
  bist_restarts)
    damage rmsc_sequencer.sv 's/^  assign grant = bist_waiting & ~bist_running & closed;$/  assign grant = bist_waiting \& closed;/'
    damage rmsc_sequencer.sv 's/(bist_request & ~bist_request_seen & ~bist_running)/(bist_request \& ~bist_request_seen)/'
    damage rmsc_mbist.sv 's/^  assign start_run = start & ~active;$/  assign start_run = start;/'
    ;;
  # Done reads 1 while BIST runs
  done_while_running)
    damage rmsc.sv 's/^      bist_done_status <= bist_done & bist_done_held;$/      bist_done_status <= (bist_done \& bist_done_held) | bist_active;/'
    ;;
  # March C- stops after its fourth element
  bist_short)
    damage rmsc_mbist.sv 's/^\(  assign last_step = word_done & last_word & \)(element == MARCH_R0);$/\1(element == MARCH_DOWN_R0_W1);/'
    ;;
  # Neither trst_n nor Test-Logic-Reset clears the BIST start request. Both must go, because with tck running the
  # controller passes Test-Logic-Reset after trst_n, and that alone clears it.
  trst_keeps_request)
    damage rmsc_tap.sv "s/^      bist_start_req <= 1'b0;$/      bist_start_req <= bist_start_req;/"
    ;;
  # Neither trst_n nor Test-Logic-Reset selects IDCODE
  trst_keeps_instruction)
    damage rmsc_tap.sv 's/^      instruction <= IR_IDCODE;$/      instruction <= instruction;/'
    ;;
  # Pass is worked out from fail flags that pix_rst_n clears before done has fallen
  false_pass)
    damage rmsc_ahb_regs.sv 's/{bist_pass_reg & bist_done_status, bist_done_status,/{~|bist_fail \& bist_done_status, bist_done_status,/'
    damage rmsc_tap.sv 's/^\(        data_shift <= {bist_done_sync ? bist_log : 192.d0, \)bist_pass_sync & bist_done_sync, /\1bist_done_sync \& ~|(bist_log \& {12{16'"'"'h8000}}), /'
    ;;
  # Done is read straight from the pixel domain in STATUS and falls with the pixel reset in the TAP, so no read
  # races pix_rst_n
  no_race)
    damage rmsc_ahb_regs.sv 's/{bist_pass_reg & bist_done_status, bist_done_status,/{bist_pass_reg \& bist_done, bist_done,/'
    damage rmsc.sv 's/^    \.bist_done_sync (bist_done_sync),$/    .bist_done_sync (bist_done_sync \& ~rst),/'
    ;;
  # pix_rst_n leaves done and pass set
  results_kept)
    damage rmsc_mbist.sv "0,/^      done <= 1'b0;$/s//      done <= done;/"
    ;;
  # BIST_FAIL takes its low six bits from the pixel domain, which pix_rst_n clears at once
  fail_mixed)
    damage rmsc_ahb_regs.sv 's/^\(        read_word\[11:0\] = \)bist_fail_reg & /\1{bist_fail_reg[11:6], bist_fail[5:0]} \& /'
    ;;
  # The fab side of the BIST state and STRIPES keeps its last sample through pix_rst_n and clears only after the
  # release, as before commit 6065043
  bist_kept_in_reset)
    damage rmsc_ahb_count_sync.sv 's/^    if (!fab_rst_n || fab_clear) begin$/    if (!fab_rst_n) begin/'
    ;;
  # BIST_STATUS captures the synchronized pass on its own, which rises one pix_clk cycle before done, as before commit
  # 6065043
  pass_before_done)
    damage rmsc_tap.sv 's/bist_pass_sync & bist_done_sync, bist_done_sync};$/bist_pass_sync, bist_done_sync};/'
    ;;
  # The instruction and the BIST start request load on the rising edge of tck that leaves Update-IR and Update-DR, as
  # before commit 6e1a81a
  late_update)
    damage rmsc_tap.sv '/^  always_ff @(negedge tck or negedge trst_n) begin$/{N;N;/\n      \(instruction <= IR_IDCODE\|bist_start_req <= 1.b0\);$/s/negedge tck/posedge tck/}'
    ;;
  *)
    echo "bench damage: unknown damage '$name'" >&2
    exit 1
    ;;
esac

echo "$files"
