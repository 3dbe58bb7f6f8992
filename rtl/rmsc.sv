// RMSC remosaic engine, top level
module rmsc #(
  parameter int H_SEARCH = 2
) (
  // Pixel clock, reset and input stream
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic [23:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  // Bayer output stream
  output logic [23:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,

  // AHB-Lite slave and interrupt
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // Test port
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Advance enable copies: window, estimator, resampler, output FIFO
  localparam int STEP_COPIES = 4;

  // Clocks and reset
  logic pix_clock;
  logic fab_clock;
  logic pix_reset_n;
  logic rst;

  rmsc_clock_mux u_pix_clock_mux (
    .clk_func  (pix_clk),
    .clk_test  (tck),
    .test_mode (test_mode),
    .clk_out   (pix_clock)
  );

  rmsc_clock_mux u_fab_clock_mux (
    .clk_func  (fab_clk),
    .clk_test  (tck),
    .test_mode (test_mode),
    .clk_out   (fab_clock)
  );

  rmsc_reset_sync u_pix_reset_sync (
    .clk       (pix_clock),
    .rst_n_in  (pix_rst_n),
    .test_mode (test_mode),
    .rst_n_out (pix_reset_n)
  );

  assign rst = ~pix_reset_n;

  // Scan chains are stitched by the flow after global placement, which also connects scan_in and scan_out
  assign scan_out = 16'd0;

  // Configuration, pixel-domain shadow
  logic [11:0] cfg_width;
  logic [13:0] cfg_height;
  logic [3:0]  cfg_conf_shift;
  logic [9:0]  cfg_gain_r;
  logic [9:0]  cfg_gain_g;
  logic [9:0]  cfg_gain_b;
  logic [9:0]  cfg_inv_r;
  logic [9:0]  cfg_inv_g;
  logic [9:0]  cfg_inv_b;
  logic        cfg_enable;
  logic        cfg_current;
  logic        cfg_load;

  // Status
  logic        busy;
  logic        done_pulse;
  logic        frame_err;
  logic [15:0] stripes;

  // BIST
  logic        bist_active;
  logic        bist_done;
  logic        bist_pass;
  logic        bist_start;
  logic        bist_request;
  logic        bist_start_req;
  logic        bist_done_sync;
  logic        bist_pass_sync;
  logic        bist_req;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_wbit;
  logic        bist_cmp;
  logic        bist_exp;
  logic        bist_clear;
  logic [11:0] bist_fail;
  logic [7:0]  bist_fail_addr [12];
  logic [6:0]  bist_fail_bit [12];
  logic [191:0] bist_log;
  logic [2:0]  bist_active_held;
  logic        bist_done_held;
  logic        bist_pass_held;
  logic        bist_active_status;
  logic        bist_done_status;
  logic        bist_pass_status;

  rmsc_ahb_regs u_regs (
    .fab_clk         (fab_clock),
    .fab_rst_n       (fab_rst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .ahb_irq         (ahb_irq),
    .pix_clk         (pix_clock),
    .pix_rst         (rst),
    .cfg_load        (cfg_load),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_conf_shift  (cfg_conf_shift),
    .cfg_gain_r      (cfg_gain_r),
    .cfg_gain_g      (cfg_gain_g),
    .cfg_gain_b      (cfg_gain_b),
    .cfg_inv_r       (cfg_inv_r),
    .cfg_inv_g       (cfg_inv_g),
    .cfg_inv_b       (cfg_inv_b),
    .cfg_enable      (cfg_enable),
    .cfg_current     (cfg_current),
    .busy            (busy),
    .done_pulse      (done_pulse),
    .frame_err_pulse (frame_err),
    .stripes         (stripes),
    .bist_active     (bist_active_status),
    .bist_done       (bist_done_status),
    .bist_pass       (bist_pass_status),
    .bist_fail       (bist_fail)
  );

  // Input stream and packer
  logic         in_ready;
  logic         in_running;
  logic         stripe_start;
  logic         open;
  logic         word_valid;
  logic         word_ready;
  logic [119:0] word_data;
  logic [7:0]   word_addr;
  logic [9:0]   word_buffer;
  logic [2:0]   word_pairs;
  logic         word_early;
  logic         word_last;

  rmsc_in_stream u_in_stream (
    .clk           (pix_clock),
    .rst           (rst),
    .scan_en       (scan_en),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .cfg_gain_r    (cfg_gain_r),
    .cfg_gain_g    (cfg_gain_g),
    .cfg_gain_b    (cfg_gain_b),
    .open          (open),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (in_ready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .stripe_start  (stripe_start),
    .running       (in_running),
    .frame_err     (frame_err),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_data     (word_data),
    .word_addr     (word_addr),
    .word_buffer   (word_buffer),
    .word_pairs    (word_pairs),
    .word_early    (word_early),
    .word_last     (word_last)
  );

  // Handshake outputs fall with the raw reset, before the synchronized reset reaches their flops
  assign s_axis_tready = in_ready & pix_rst_n;

  // Ring controller
  logic          read_room;
  logic          read_issue;
  logic          reading;
  logic [9:0]    lb_req;
  logic          lb_we;
  logic [7:0]    lb_addr;
  logic [127:0]  lb_wdata;
  logic [127:0]  lb_rdata [10];
  logic [1279:0] lb_rdata_all;

  rmsc_line_buffer u_line_buffer (
    .clk          (pix_clock),
    .rst          (rst),
    .scan_en      (scan_en),
    .cfg_width    (cfg_width),
    .cfg_height   (cfg_height),
    .stripe_start (stripe_start),
    .word_valid   (word_valid),
    .word_ready   (word_ready),
    .word_data    (word_data),
    .word_addr    (word_addr),
    .word_buffer  (word_buffer),
    .word_pairs   (word_pairs),
    .word_early   (word_early),
    .word_last    (word_last),
    .read_room    (read_room),
    .read_issue   (read_issue),
    .reading      (reading),
    .lb_req       (lb_req),
    .lb_we        (lb_we),
    .lb_addr      (lb_addr),
    .lb_wdata     (lb_wdata)
  );

  // Line-buffer SRAMs, BIST collar order 0 to 9
  rmsc_lb_sram u_lb0 (
    .clk (pix_clock), .rst (rst),
    .req (lb_req[0]), .we (lb_we), .addr (lb_addr), .wdata (lb_wdata), .rdata (lb_rdata[0]),
    .bist_active (bist_active), .bist_req (bist_req), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_wbit (bist_wbit), .bist_cmp (bist_cmp), .bist_exp (bist_exp), .bist_clear (bist_clear),
    .bist_fail (bist_fail[0]), .bist_fail_addr (bist_fail_addr[0]), .bist_fail_bit (bist_fail_bit[0])
  );

  rmsc_lb_sram u_lb1 (
    .clk (pix_clock), .rst (rst),
    .req (lb_req[1]), .we (lb_we), .addr (lb_addr), .wdata (lb_wdata), .rdata (lb_rdata[1]),
    .bist_active (bist_active), .bist_req (bist_req), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_wbit (bist_wbit), .bist_cmp (bist_cmp), .bist_exp (bist_exp), .bist_clear (bist_clear),
    .bist_fail (bist_fail[1]), .bist_fail_addr (bist_fail_addr[1]), .bist_fail_bit (bist_fail_bit[1])
  );

  rmsc_lb_sram u_lb2 (
    .clk (pix_clock), .rst (rst),
    .req (lb_req[2]), .we (lb_we), .addr (lb_addr), .wdata (lb_wdata), .rdata (lb_rdata[2]),
    .bist_active (bist_active), .bist_req (bist_req), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_wbit (bist_wbit), .bist_cmp (bist_cmp), .bist_exp (bist_exp), .bist_clear (bist_clear),
    .bist_fail (bist_fail[2]), .bist_fail_addr (bist_fail_addr[2]), .bist_fail_bit (bist_fail_bit[2])
  );

  rmsc_lb_sram u_lb3 (
    .clk (pix_clock), .rst (rst),
    .req (lb_req[3]), .we (lb_we), .addr (lb_addr), .wdata (lb_wdata), .rdata (lb_rdata[3]),
    .bist_active (bist_active), .bist_req (bist_req), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_wbit (bist_wbit), .bist_cmp (bist_cmp), .bist_exp (bist_exp), .bist_clear (bist_clear),
    .bist_fail (bist_fail[3]), .bist_fail_addr (bist_fail_addr[3]), .bist_fail_bit (bist_fail_bit[3])
  );

  rmsc_lb_sram u_lb4 (
    .clk (pix_clock), .rst (rst),
    .req (lb_req[4]), .we (lb_we), .addr (lb_addr), .wdata (lb_wdata), .rdata (lb_rdata[4]),
    .bist_active (bist_active), .bist_req (bist_req), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_wbit (bist_wbit), .bist_cmp (bist_cmp), .bist_exp (bist_exp), .bist_clear (bist_clear),
    .bist_fail (bist_fail[4]), .bist_fail_addr (bist_fail_addr[4]), .bist_fail_bit (bist_fail_bit[4])
  );

  rmsc_lb_sram u_lb5 (
    .clk (pix_clock), .rst (rst),
    .req (lb_req[5]), .we (lb_we), .addr (lb_addr), .wdata (lb_wdata), .rdata (lb_rdata[5]),
    .bist_active (bist_active), .bist_req (bist_req), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_wbit (bist_wbit), .bist_cmp (bist_cmp), .bist_exp (bist_exp), .bist_clear (bist_clear),
    .bist_fail (bist_fail[5]), .bist_fail_addr (bist_fail_addr[5]), .bist_fail_bit (bist_fail_bit[5])
  );

  rmsc_lb_sram u_lb6 (
    .clk (pix_clock), .rst (rst),
    .req (lb_req[6]), .we (lb_we), .addr (lb_addr), .wdata (lb_wdata), .rdata (lb_rdata[6]),
    .bist_active (bist_active), .bist_req (bist_req), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_wbit (bist_wbit), .bist_cmp (bist_cmp), .bist_exp (bist_exp), .bist_clear (bist_clear),
    .bist_fail (bist_fail[6]), .bist_fail_addr (bist_fail_addr[6]), .bist_fail_bit (bist_fail_bit[6])
  );

  rmsc_lb_sram u_lb7 (
    .clk (pix_clock), .rst (rst),
    .req (lb_req[7]), .we (lb_we), .addr (lb_addr), .wdata (lb_wdata), .rdata (lb_rdata[7]),
    .bist_active (bist_active), .bist_req (bist_req), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_wbit (bist_wbit), .bist_cmp (bist_cmp), .bist_exp (bist_exp), .bist_clear (bist_clear),
    .bist_fail (bist_fail[7]), .bist_fail_addr (bist_fail_addr[7]), .bist_fail_bit (bist_fail_bit[7])
  );

  rmsc_lb_sram u_lb8 (
    .clk (pix_clock), .rst (rst),
    .req (lb_req[8]), .we (lb_we), .addr (lb_addr), .wdata (lb_wdata), .rdata (lb_rdata[8]),
    .bist_active (bist_active), .bist_req (bist_req), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_wbit (bist_wbit), .bist_cmp (bist_cmp), .bist_exp (bist_exp), .bist_clear (bist_clear),
    .bist_fail (bist_fail[8]), .bist_fail_addr (bist_fail_addr[8]), .bist_fail_bit (bist_fail_bit[8])
  );

  rmsc_lb_sram u_lb9 (
    .clk (pix_clock), .rst (rst),
    .req (lb_req[9]), .we (lb_we), .addr (lb_addr), .wdata (lb_wdata), .rdata (lb_rdata[9]),
    .bist_active (bist_active), .bist_req (bist_req), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_wbit (bist_wbit), .bist_cmp (bist_cmp), .bist_exp (bist_exp), .bist_clear (bist_clear),
    .bist_fail (bist_fail[9]), .bist_fail_addr (bist_fail_addr[9]), .bist_fail_bit (bist_fail_bit[9])
  );

  for (genvar b = 0; b < 10; b++) begin : g_rdata
    assign lb_rdata_all[128*b +: 128] = lb_rdata[b];
  end

  // Sequencer and advance enable
  logic [STEP_COPIES-1:0] step;
  logic                   advance;
  logic                   next_pair_ready;
  logic                   next_mid_stripe;
  logic                   last_emit;
  logic                   fifo_room;
  logic                   last_push;
  logic                   last_taken;

  rmsc_sequencer #(
    .STEP_COPIES (STEP_COPIES)
  ) u_sequencer (
    .clk             (pix_clock),
    .rst             (rst),
    .cfg_enable      (cfg_enable),
    .cfg_current     (cfg_current),
    .cfg_load        (cfg_load),
    .in_running      (in_running),
    .in_ready        (in_ready),
    .stripe_start    (stripe_start),
    .reading         (reading),
    .open            (open),
    .next_pair_ready (next_pair_ready),
    .next_mid_stripe (next_mid_stripe),
    .last_emit       (last_emit),
    .fifo_room       (fifo_room),
    .last_push       (last_push),
    .last_taken      (last_taken),
    .bist_request    (bist_request),
    .bist_done       (bist_done),
    .bist_start      (bist_start),
    .advance         (advance),
    .step            (step),
    .busy            (busy),
    .done_pulse      (done_pulse),
    .stripes         (stripes)
  );

  // Window and column stream
  logic         col_valid;
  logic [10:0]  col_c;
  logic [13:0]  col_y;
  logic         col_row_first;
  logic         col_row_last;
  logic         col_stripe_first;
  logic         col_stripe_last;
  logic [239:0] col_data;

  rmsc_window u_window (
    .clk              (pix_clock),
    .rst              (rst),
    .step             (step[0]),
    .scan_en          (scan_en),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .stripe_start     (stripe_start),
    .read_issue       (read_issue),
    .read_room        (read_room),
    .lb_rdata         (lb_rdata_all),
    .next_pair_ready  (next_pair_ready),
    .next_mid_stripe  (next_mid_stripe),
    .last_emit        (last_emit),
    .col_valid        (col_valid),
    .col_c            (col_c),
    .col_y            (col_y),
    .col_row_first    (col_row_first),
    .col_row_last     (col_row_last),
    .col_stripe_first (col_stripe_first),
    .col_stripe_last  (col_stripe_last),
    .col_data         (col_data)
  );

  // Disparity map SRAMs, BIST collar order 10 and 11
  logic [1:0]  map_req;
  logic [1:0]  map_we;
  logic [7:0]  map_addr0;
  logic [7:0]  map_addr1;
  logic [31:0] map_wdata0;
  logic [31:0] map_wdata1;
  logic [31:0] map_rdata0;
  logic [31:0] map_rdata1;
  logic [4:0]  map_fail_bit0;
  logic [4:0]  map_fail_bit1;

  rmsc_map_sram u_map0 (
    .clk (pix_clock), .rst (rst),
    .req (map_req[0]), .we (map_we[0]), .addr (map_addr0), .wdata (map_wdata0), .rdata (map_rdata0),
    .bist_active (bist_active), .bist_req (bist_req), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_wbit (bist_wbit), .bist_cmp (bist_cmp), .bist_exp (bist_exp), .bist_clear (bist_clear),
    .bist_fail (bist_fail[10]), .bist_fail_addr (bist_fail_addr[10]), .bist_fail_bit (map_fail_bit0)
  );

  rmsc_map_sram u_map1 (
    .clk (pix_clock), .rst (rst),
    .req (map_req[1]), .we (map_we[1]), .addr (map_addr1), .wdata (map_wdata1), .rdata (map_rdata1),
    .bist_active (bist_active), .bist_req (bist_req), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_wbit (bist_wbit), .bist_cmp (bist_cmp), .bist_exp (bist_exp), .bist_clear (bist_clear),
    .bist_fail (bist_fail[11]), .bist_fail_addr (bist_fail_addr[11]), .bist_fail_bit (map_fail_bit1)
  );

  assign bist_fail_bit[10] = {2'd0, map_fail_bit0};
  assign bist_fail_bit[11] = {2'd0, map_fail_bit1};

  // Disparity estimator and resampler
  logic [7:0]   disp_dh;
  logic [7:0]   disp_dv;
  logic [3:0]   disp_conf;
  logic         disp_block_done;
  logic         disp_used;

  rmsc_disparity #(
    .H_SEARCH (H_SEARCH)
  ) u_disparity (
    .clk              (pix_clock),
    .rst              (rst),
    .step             (step[1]),
    .scan_en          (scan_en),
    .cfg_conf_shift   (cfg_conf_shift),
    .col_valid        (col_valid),
    .col_c            (col_c),
    .col_y            (col_y),
    .col_row_first    (col_row_first),
    .col_row_last     (col_row_last),
    .col_stripe_first (col_stripe_first),
    .col_stripe_last  (col_stripe_last),
    .col_data         (col_data),
    .map_req          (map_req),
    .map_we           (map_we),
    .map_addr0        (map_addr0),
    .map_addr1        (map_addr1),
    .map_wdata0       (map_wdata0),
    .map_wdata1       (map_wdata1),
    .map_rdata0       (map_rdata0),
    .map_rdata1       (map_rdata1),
    .disp_dh          (disp_dh),
    .disp_dv          (disp_dv),
    .disp_conf        (disp_conf),
    .disp_block_done  (disp_block_done)
  );

  logic         rs_valid;
  logic [10:0]  rs_c;
  logic [13:0]  rs_y;
  logic         rs_row_first;
  logic         rs_row_last;
  logic         rs_stripe_first;
  logic         rs_stripe_last;
  logic [119:0] rs_reg;
  logic [119:0] rs_raw;
  logic [3:0]   rs_conf;

  rmsc_resampler #(
    .H_SEARCH (H_SEARCH)
  ) u_resampler (
    .clk              (pix_clock),
    .rst              (rst),
    .step             (step[2]),
    .scan_en          (scan_en),
    .col_valid        (col_valid),
    .col_c            (col_c),
    .col_y            (col_y),
    .col_row_first    (col_row_first),
    .col_row_last     (col_row_last),
    .col_stripe_first (col_stripe_first),
    .col_stripe_last  (col_stripe_last),
    .col_data         (col_data),
    .disp_dh          (disp_dh),
    .disp_dv          (disp_dv),
    .disp_conf        (disp_conf),
    .rs_valid         (rs_valid),
    .rs_c             (rs_c),
    .rs_y             (rs_y),
    .rs_row_first     (rs_row_first),
    .rs_row_last      (rs_row_last),
    .rs_stripe_first  (rs_stripe_first),
    .rs_stripe_last   (rs_stripe_last),
    .rs_reg           (rs_reg),
    .rs_raw           (rs_raw),
    .rs_conf          (rs_conf),
    .disp_used        (disp_used)
  );

  // Interpolator, which registers its own copy of the advance enable
  logic        px_valid;
  logic [23:0] px_data;
  logic        px_row_last;
  logic        px_stripe_first;
  logic        px_stripe_last;

  rmsc_interp u_interp (
    .clk             (pix_clock),
    .rst             (rst),
    .step            (advance),
    .scan_en         (scan_en),
    .cfg_inv_r       (cfg_inv_r),
    .cfg_inv_g       (cfg_inv_g),
    .cfg_inv_b       (cfg_inv_b),
    .rs_valid        (rs_valid),
    .rs_c            (rs_c),
    .rs_y            (rs_y),
    .rs_row_first    (rs_row_first),
    .rs_row_last     (rs_row_last),
    .rs_stripe_first (rs_stripe_first),
    .rs_stripe_last  (rs_stripe_last),
    .rs_reg          (rs_reg),
    .rs_raw          (rs_raw),
    .rs_conf         (rs_conf),
    .px_valid        (px_valid),
    .px_data         (px_data),
    .px_row_last     (px_row_last),
    .px_stripe_first (px_stripe_first),
    .px_stripe_last  (px_stripe_last)
  );

  // Output FIFO
  logic out_valid;

  rmsc_out_stream u_out_stream (
    .clk             (pix_clock),
    .rst             (rst),
    .step            (step[3]),
    .px_valid        (px_valid),
    .px_data         (px_data),
    .px_row_last     (px_row_last),
    .px_stripe_first (px_stripe_first),
    .px_stripe_last  (px_stripe_last),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (out_valid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .fifo_room       (fifo_room),
    .last_push       (last_push),
    .last_taken      (last_taken)
  );

  assign m_axis_tvalid = out_valid & pix_rst_n;

  // Memory BIST and its crossings to the test clock
  rmsc_mbist u_mbist (
    .clk        (pix_clock),
    .rst        (rst),
    .start      (bist_start),
    .active     (bist_active),
    .done       (bist_done),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wbit  (bist_wbit),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .fail       (bist_fail),
    .pass       (bist_pass)
  );

  rmsc_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_bist_request_sync (
    .clk (pix_clock),
    .d   (bist_start_req),
    .q   (bist_request)
  );

  // BIST status for the other clock domains, whose bits are synchronized one by one. The bits change one at a time
  // and only through states that read as not done: at the start of a run done falls, then pass, then active rises,
  // and at its end active falls, then pass rises, then done. A read that meets a change then sees the old or the new
  // state, never active with an old done or done with a stale pass. Pass alone is not a result: every reader takes it
  // only together with done.
  always_ff @(posedge pix_clock) begin
    if (rst) begin
      bist_active_held <= 3'd0;
      bist_done_held <= 1'b0;
      bist_pass_held <= 1'b0;
      bist_done_status <= 1'b0;
      bist_pass_status <= 1'b0;
    end else begin
      bist_active_held <= {bist_active_held[1:0], bist_active};
      bist_done_held <= bist_done;
      bist_pass_held <= bist_pass;
      bist_done_status <= bist_done & bist_done_held;
      bist_pass_status <= bist_pass | bist_pass_held;
    end
  end

  assign bist_active_status = bist_active & (&bist_active_held);

  rmsc_sync #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_bist_status_sync (
    .clk (tck),
    .d   ({bist_pass_status, bist_done_status}),
    .q   ({bist_pass_sync, bist_done_sync})
  );

  // Fail log, held once BIST is done: fail, address and bit for each collar, collar 0 in the low bits
  for (genvar m = 0; m < 12; m++) begin : g_log
    assign bist_log[16*m +: 16] = {bist_fail[m], bist_fail_addr[m], bist_fail_bit[m]};
  end

  rmsc_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .bist_start_req (bist_start_req),
    .bist_done_sync (bist_done_sync),
    .bist_pass_sync (bist_pass_sync),
    .bist_log       (bist_log)
  );

endmodule
