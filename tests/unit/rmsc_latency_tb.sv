`timescale 1ns/1ps
// Disparity latency of the whole block, from a block's last pair entering the estimator to the first pair that the
// resampler filters with that block's disparity
module rmsc_latency_tb;

  // Clocks, with tck idle
  logic pix_clk = 1'b0;
  logic fab_clk = 1'b0;
  real  pix_half;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.88888;
    end
    pix_half = period_ns / 2.0;
    forever begin
      #(pix_half) pix_clk = ~pix_clk;
    end
  end

  always #0.93805 fab_clk = ~fab_clk;

  logic        pix_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;

  // Ports
  logic [23:0] s_tdata = '0;
  logic        s_tvalid = 1'b0;
  logic        s_tready;
  logic        s_tlast = 1'b0;
  logic        s_tuser = 1'b0;
  logic [23:0] m_tdata;
  logic        m_tvalid;
  logic        m_tlast;
  logic        m_tuser;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        irq;
  logic        tdo;
  logic        tdo_en;
  logic [15:0] scan_out;

  rmsc dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .s_axis_tdata  (s_tdata),
    .s_axis_tvalid (s_tvalid),
    .s_axis_tready (s_tready),
    .s_axis_tlast  (s_tlast),
    .s_axis_tuser  (s_tuser),
    .m_axis_tdata  (m_tdata),
    .m_axis_tvalid (m_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tlast  (m_tlast),
    .m_axis_tuser  (m_tuser),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hreadyout),
    .ahb_hreadyout (hreadyout),
    .ahb_hrdata    (hrdata),
    .ahb_hresp     (hresp),
    .ahb_irq       (irq),
    .tck           (1'b0),
    .trst_n        (1'b0),
    .tms           (1'b0),
    .tdi           (1'b0),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Case files
  logic [31:0] config_words [9];
  localparam int MAX_BEATS = 32768;
  localparam int MAX_MAP = 4096;

  logic [23:0] beats [MAX_BEATS];
  logic [31:0] map_words [MAX_MAP];
  int          width;
  int          height;
  int          beat_count;
  int          block_count;
  string       case_dir;

  initial begin
    int file;
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/small";
    end
    file = $fopen({case_dir, "/cfg.hex"}, "r");
    if (file == 0) begin
      $display("LATENCY FAIL: no case %s", case_dir);
      $finish;
    end
    $fclose(file);
    $readmemh({case_dir, "/cfg.hex"}, config_words);
    width = int'(config_words[0]);
    height = int'(config_words[1]);
    beat_count = width / 2 * height;
    block_count = width / 16 * height;
    if (beat_count > MAX_BEATS || (width / 16) * ((height + 3) / 4) > MAX_MAP) begin
      $display("LATENCY FAIL: case %s is larger than the bench", case_dir);
      $finish;
    end
    $readmemh({case_dir, "/in.hex"}, beats);
    $readmemh({case_dir, "/disp.hex"}, map_words);
  end

  // Inputs change and outputs are read on falling edges, away from the rising edge that the clock muxes delay

  // AHB-Lite write, address phase then data phase
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge fab_clk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'b010;
    @(negedge fab_clk);
    while (!hreadyout) begin
      @(negedge fab_clk);
    end
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    @(negedge fab_clk);
    while (!hreadyout) begin
      @(negedge fab_clk);
    end
  endtask

  // Configuration, then one stripe at full rate with the sink always ready
  logic configured = 1'b0;

  initial begin
    repeat (10) @(negedge fab_clk);
    fab_rst_n = 1'b1;
    pix_rst_n = 1'b1;
    repeat (4) @(negedge fab_clk);
    ahb_write(12'h00C, config_words[0]);
    ahb_write(12'h010, config_words[1]);
    ahb_write(12'h014, config_words[2]);
    for (int colour = 0; colour < 6; colour++) begin
      ahb_write(12'h018 + 12'(4 * colour), config_words[3 + colour]);
    end
    ahb_write(12'h004, 32'h1);
    repeat (40) @(negedge pix_clk);
    configured = 1'b1;
  end

  // A beat presented in a cycle is taken at its end if ready is high in that cycle
  int   beat_index = 0;
  logic taken = 1'b0;
  int   beats_out = 0;

  always @(negedge pix_clk) begin
    if (configured) begin
      if (taken) begin
        beat_index = beat_index + 1;
      end
      s_tvalid = beat_index < beat_count;
      s_tdata = beats[beat_index % MAX_BEATS];
      s_tuser = beat_index == 0;
      s_tlast = (beat_index % (width / 2)) == (width / 2 - 1);
      taken = s_tvalid & s_tready;
    end
    if (m_tvalid) begin
      beats_out = beats_out + 1;
    end
  end

  // Latency of each block, in pixel clock cycles. We know a block at the resampler only by its disparity, which the
  // reference model's map gives (dh in bits 7:0, dv in 15:8). The taps that filter the pair at the tap stage were
  // decoded from the decode inputs at the last step, so those inputs are held for each row group and compared with
  // the block's map word. A block whose disparity equals the block before's cannot show a late arrival, and neither
  // can a stripe's first block, so a case needs some blocks that differ.
  typedef struct packed {
    longint      done;
    int          column;
    int          row;
    logic [15:0] expected;
    logic        unlike;
  } block_t;

  block_t      waiting [$];
  block_t      current;
  logic        current_valid = 1'b0;
  logic        current_used = 1'b0;
  int          current_pair = 0;
  logic [15:0] previous_expected;
  logic        previous_valid = 1'b0;
  logic [15:0] decoded [4];

  longint cycle = 0;
  int     worst = -1;
  int     best = -1;
  int     worst_column = 0;
  int     worst_row = 0;
  int     measured = 0;
  int     measured_unlike = 0;
  int     never_used = 0;
  int     unmatched = 0;
  int     late_blocks = 0;
  int     stray_pairs = 0;

  function automatic logic decoded_is(input logic [15:0] expected);
    return decoded[0] == expected && decoded[1] == expected && decoded[2] == expected && decoded[3] == expected;
  endfunction

  always @(negedge pix_clk) begin
    cycle = cycle + 1;

    // Last pair of a block at the estimator's input
    if (dut.u_disparity.step && dut.u_disparity.col_valid && dut.u_disparity.col_c[2:0] == 3'd7) begin
      block_t entered;
      entered.done = cycle;
      entered.column = int'(dut.u_disparity.col_c[10:3]);
      entered.row = int'(dut.u_disparity.col_y);
      entered.expected = map_words[(entered.row / 4) * (width / 16) + entered.column][15:0];
      entered.unlike = previous_valid && entered.expected != previous_expected;
      previous_expected = entered.expected;
      previous_valid = 1'b1;
      waiting.push_back(entered);
    end

    // Pair at the tap stage, filtered in this cycle with the taps decoded at the last step
    if (dut.u_resampler.step && dut.u_resampler.flags[dut.u_resampler.TAP_STAGE][dut.u_resampler.F_VALID]) begin
      if (dut.u_resampler.flags[dut.u_resampler.TAP_STAGE][dut.u_resampler.F_BLOCK_FIRST]) begin
        if (current_valid && !current_used) begin
          never_used++;
          if (never_used <= 10) begin
            $display("block %0d of row %0d: its disparity %04h was never decoded for its own pairs", current.column,
                     current.row, current.expected);
          end
        end
        if (waiting.size() == 0) begin
          unmatched++;
          current_valid = 1'b0;
        end else begin
          current = waiting.pop_front();
          current_valid = 1'b1;
          current_used = 1'b0;
          current_pair = 0;
        end
      end else begin
        current_pair++;
      end
      if (current_valid && !decoded_is(current.expected)) begin
        stray_pairs++;
      end
      if (current_valid && !current_used && decoded_is(current.expected)) begin
        int latency;
        latency = int'(cycle - current.done);
        current_used = 1'b1;
        measured++;
        if (current.unlike) begin
          measured_unlike++;
        end
        if (current_pair > 0) begin
          late_blocks++;
        end
        if (best < 0 || latency < best) begin
          best = latency;
        end
        if (latency > worst) begin
          worst = latency;
          worst_column = current.column;
          worst_row = current.row;
        end
      end
    end

    // Decode inputs, loaded into the tap registers at the end of a step
    if (dut.u_resampler.step) begin
      decoded[0] = {dut.u_resampler.g_decode[0].u_decode.disp_dv, dut.u_resampler.g_decode[0].u_decode.disp_dh};
      decoded[1] = {dut.u_resampler.g_decode[1].u_decode.disp_dv, dut.u_resampler.g_decode[1].u_decode.disp_dh};
      decoded[2] = {dut.u_resampler.g_decode[2].u_decode.disp_dv, dut.u_resampler.g_decode[2].u_decode.disp_dh};
      decoded[3] = {dut.u_resampler.g_decode[3].u_decode.disp_dv, dut.u_resampler.g_decode[3].u_decode.disp_dh};
    end
  end

  // Verdict once the stripe has left, or at the watchdog
  initial begin
    int   limit;
    logic timed_out;
    timed_out = 1'b0;
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 12;
    end
    wait (beat_count > 0);
    fork
      begin
        wait (beats_out == beat_count);
        repeat (20) @(negedge pix_clk);
      end
      begin
        repeat (4 * beat_count + 20000) @(negedge pix_clk);
        timed_out = 1'b1;
        $display("LATENCY FAIL: watchdog, %0d of %0d output beats", beats_out, beat_count);
      end
    join_any
    if (current_valid && !current_used) begin
      never_used++;
    end
    $display("blocks %0d of %0d measured, %0d never used, %0d unmatched, %0d pending", measured, block_count,
             never_used, unmatched, waiting.size());
    $display("measured blocks with a disparity unlike the block before %0d", measured_unlike);
    $display("late blocks %0d, pairs filtered with another block's disparity %0d", late_blocks, stray_pairs);
    if (!timed_out && measured == block_count && never_used == 0 && unmatched == 0 && waiting.size() == 0
        && worst >= 0) begin
      $display("worst block %0d of row %0d, latency %0d to %0d cycles", worst_column, worst_row, best, worst);
      $display("FIGURE disparity_latency_cycles %0d", worst);
      if (measured_unlike == 0) begin
        $display("LATENCY FAIL: no block has a disparity unlike the one before, so no late arrival can be seen");
      end
      if (late_blocks > 0) begin
        $display("LATENCY FAIL: %0d blocks had their first pairs filtered before their disparity arrived",
                 late_blocks);
      end else if (stray_pairs > 0) begin
        $display("LATENCY FAIL: %0d pairs were filtered with another block's disparity", stray_pairs);
      end
      if (worst > limit) begin
        $display("LATENCY FAIL: %0d cycles, limit %0d", worst, limit);
      end
      if (measured_unlike > 0 && late_blocks == 0 && stray_pairs == 0 && worst <= limit) begin
        $display("LATENCY PASS");
      end
    end else begin
      $display("LATENCY FAIL: not every block was measured");
    end
    $finish;
  end

endmodule
