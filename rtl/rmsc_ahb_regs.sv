// AHB-Lite configuration and status registers, with their crossings to pix_clk. Legal transfers complete with zero
// wait states, and the read data is selected in the data phase, so a read right behind a write sees the new value.
// Each configuration register is held data for the pixel domain with its own toggle, and cfg_load copies a register
// into the pixel shadow only once its toggle has come through. Events, levels and the stripe count come back through
// handshakes and two-flop synchronizers.
module rmsc_ahb_regs (
  // Fabric side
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

  // Pixel side
  input  logic        pix_clk,
  input  logic        pix_rst,
  input  logic        cfg_load,
  output logic [11:0] cfg_width,
  output logic [13:0] cfg_height,
  output logic [3:0]  cfg_conf_shift,
  output logic [9:0]  cfg_gain_r,
  output logic [9:0]  cfg_gain_g,
  output logic [9:0]  cfg_gain_b,
  output logic [9:0]  cfg_inv_r,
  output logic [9:0]  cfg_inv_g,
  output logic [9:0]  cfg_inv_b,
  output logic        cfg_enable,
  output logic        cfg_current,
  input  logic        busy,
  input  logic        done_pulse,
  input  logic        frame_err_pulse,
  input  logic [15:0] stripes,
  input  logic        bist_active,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [11:0] bist_fail
);

  // Register map, as word indices
  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_CTRL = 4'd1;
  localparam logic [3:0] INDEX_STATUS = 4'd2;
  localparam logic [3:0] INDEX_WIDTH = 4'd3;
  localparam logic [3:0] INDEX_HEIGHT = 4'd4;
  localparam logic [3:0] INDEX_CONF_SHIFT = 4'd5;
  localparam logic [3:0] INDEX_GAIN_R = 4'd6;
  localparam logic [3:0] INDEX_GAIN_G = 4'd7;
  localparam logic [3:0] INDEX_GAIN_B = 4'd8;
  localparam logic [3:0] INDEX_INV_R = 4'd9;
  localparam logic [3:0] INDEX_INV_G = 4'd10;
  localparam logic [3:0] INDEX_INV_B = 4'd11;
  localparam logic [3:0] INDEX_STRIPES = 4'd12;
  localparam logic [3:0] INDEX_BIST_FAIL = 4'd13;

  localparam logic [31:0] ID_VALUE = 32'h524D_5343;

  // Reset values
  localparam logic [11:0] WIDTH_RESET = 12'd2560;
  localparam logic [13:0] HEIGHT_RESET = 14'd16;
  localparam logic [3:0]  CONF_SHIFT_RESET = 4'd10;
  localparam logic [9:0]  SCALE_RESET = 10'd256;

  // Configuration registers WIDTH to INV_B, one toggle each
  localparam int CONFIG_COUNT = 9;

  // Address phase
  logic transfer;
  logic legal;

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign legal = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00) & (ahb_haddr[11:6] == 6'd0)
               & (ahb_haddr[5:2] <= INDEX_BIST_FAIL);

  logic       read_phase;
  logic       write_phase;
  logic [3:0] phase_index;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      read_phase <= 1'b0;
      write_phase <= 1'b0;
      phase_index <= 4'd0;
    end else begin
      read_phase <= transfer & legal & ~ahb_hwrite;
      write_phase <= transfer & legal & ahb_hwrite;
      phase_index <= ahb_haddr[5:2];
    end
  end

  // Two-cycle ERROR response, HREADYOUT low in the first cycle only
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (transfer && !legal) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b1;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= ~ahb_hreadyout;
    end
  end

  // Write strobes
  logic [15:0] write_select;

  assign write_select = {15'd0, write_phase} << phase_index;

  // CTRL
  logic       ctrl_enable;
  logic       ctrl_irq_done_en;
  logic       ctrl_irq_err_en;
  logic [2:0] ctrl_next;

  assign ctrl_next = write_select[INDEX_CTRL] ? ahb_hwdata[2:0] : {ctrl_irq_err_en, ctrl_irq_done_en, ctrl_enable};

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_irq_done_en <= 1'b0;
      ctrl_irq_err_en <= 1'b0;
    end else begin
      ctrl_enable <= ctrl_next[0];
      ctrl_irq_done_en <= ctrl_next[1];
      ctrl_irq_err_en <= ctrl_next[2];
    end
  end

  // Configuration registers
  logic [11:0] width_reg;
  logic [13:0] height_reg;
  logic [3:0]  conf_shift_reg;
  logic [9:0]  gain_r_reg;
  logic [9:0]  gain_g_reg;
  logic [9:0]  gain_b_reg;
  logic [9:0]  inv_r_reg;
  logic [9:0]  inv_g_reg;
  logic [9:0]  inv_b_reg;

  // Sizes round down to whole blocks and rows of blocks, clamped to the legal range
  logic [11:0] width_rounded;
  logic [11:0] width_written;
  logic [13:0] height_rounded;
  logic [13:0] height_written;

  assign width_rounded = {ahb_hwdata[11:4], 4'b0000};
  assign width_written = (width_rounded < 12'd32) ? 12'd32 : ((width_rounded > 12'd2560) ? 12'd2560 : width_rounded);
  assign height_rounded = {ahb_hwdata[13:2], 2'b00};
  assign height_written = (height_rounded < 14'd8) ? 14'd8 : height_rounded;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      width_reg <= WIDTH_RESET;
      height_reg <= HEIGHT_RESET;
      conf_shift_reg <= CONF_SHIFT_RESET;
      gain_r_reg <= SCALE_RESET;
      gain_g_reg <= SCALE_RESET;
      gain_b_reg <= SCALE_RESET;
      inv_r_reg <= SCALE_RESET;
      inv_g_reg <= SCALE_RESET;
      inv_b_reg <= SCALE_RESET;
    end else begin
      if (write_select[INDEX_WIDTH]) begin
        width_reg <= width_written;
      end
      if (write_select[INDEX_HEIGHT]) begin
        height_reg <= height_written;
      end
      if (write_select[INDEX_CONF_SHIFT]) begin
        conf_shift_reg <= ahb_hwdata[3:0];
      end
      if (write_select[INDEX_GAIN_R]) begin
        gain_r_reg <= ahb_hwdata[9:0];
      end
      if (write_select[INDEX_GAIN_G]) begin
        gain_g_reg <= ahb_hwdata[9:0];
      end
      if (write_select[INDEX_GAIN_B]) begin
        gain_b_reg <= ahb_hwdata[9:0];
      end
      if (write_select[INDEX_INV_R]) begin
        inv_r_reg <= ahb_hwdata[9:0];
      end
      if (write_select[INDEX_INV_G]) begin
        inv_g_reg <= ahb_hwdata[9:0];
      end
      if (write_select[INDEX_INV_B]) begin
        inv_b_reg <= ahb_hwdata[9:0];
      end
    end
  end

  // Configuration toggles
  // A toggle holds each level for at least two fab_clk cycles, so that the pixel synchronizer samples it cleanly
  // even after a metastable first sample. A write to a register whose toggle has just flipped waits one cycle as
  // pending. Every toggle also flips after fab_rst_n, because the reset has changed the registers under the shadow.
  logic [CONFIG_COUNT-1:0] config_toggle;
  logic [CONFIG_COUNT-1:0] config_toggle_previous;
  logic [CONFIG_COUNT-1:0] config_pending;
  logic [CONFIG_COUNT-1:0] config_request;
  logic [CONFIG_COUNT-1:0] config_flip_allowed;

  assign config_request = write_select[INDEX_INV_B:INDEX_WIDTH] | config_pending;
  assign config_flip_allowed = ~(config_toggle ^ config_toggle_previous);

  always_ff @(posedge fab_clk) begin
    config_toggle_previous <= config_toggle;
    if (!fab_rst_n) begin
      config_toggle <= '0;
      config_pending <= '1;
    end else begin
      config_toggle <= config_toggle ^ (config_request & config_flip_allowed);
      config_pending <= config_request & ~config_flip_allowed;
    end
  end

  // Status from the pixel domain
  logic pix_rst_fab;
  logic busy_pix;
  logic busy_fab;
  logic bist_active_pix;
  logic bist_active_fab;
  logic bist_done_pix;
  logic bist_done_fab;
  logic status_busy;

  rmsc_sync #(
    .WIDTH (2),
    .STAGES(2)
  ) u_status_sync (
    .clk(fab_clk),
    .d  ({pix_rst, busy_pix}),
    .q  ({pix_rst_fab, busy_fab})
  );

  // BIST active and done change together at the start of a run, so they cross as one held sample: a STATUS read
  // then never shows the active flag of a new run beside the done flag of the last one. The sample reads 0 from the
  // synchronized pixel reset on, so the result of a run clears once pix_rst_n has crossed and stays 0 through the
  // release.
  logic [1:0] bist_state_fab;

  rmsc_ahb_count_sync #(
    .WIDTH(2)
  ) u_bist_state_sync (
    .pix_clk  (pix_clk),
    .pix_rst  (pix_rst),
    .pix_count({bist_active_pix, bist_done_pix}),
    .fab_clk  (fab_clk),
    .fab_rst_n(fab_rst_n),
    .fab_clear(pix_rst_fab),
    .fab_count(bist_state_fab)
  );

  assign bist_active_fab = bist_state_fab[1];
  assign bist_done_fab = bist_state_fab[0];

  // BUSY also drops on the synchronized pixel reset, which gets it to 0 within 4 fab_clk cycles of pix_rst even when
  // the synchronizer needs its extra cycle.
  assign status_busy = busy_fab & ~pix_rst_fab;

  // BIST result
  // The pass flag and fail bits are held by the BIST logic once done is set, so they are taken once when the
  // synchronized done rises, and read 0 while BIST is not done.
  logic        bist_done_seen;
  logic        bist_pass_reg;
  logic [11:0] bist_fail_reg;
  logic        bist_done_status;

  // Done reads 1 only once the pass and fail registers have taken their values, and drops with the sample that
  // starts a new run, in the same cycle as active rises. Pass reads only with done.
  assign bist_done_status = bist_done_seen & bist_done_fab;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      bist_done_seen <= 1'b0;
      bist_pass_reg <= 1'b0;
      bist_fail_reg <= 12'd0;
    end else begin
      bist_done_seen <= bist_done_fab;
      if (!bist_done_fab) begin
        bist_pass_reg <= 1'b0;
        bist_fail_reg <= 12'd0;
      end else if (!bist_done_seen) begin
        bist_pass_reg <= bist_pass;
        bist_fail_reg <= bist_fail;
      end
    end
  end

  // Stripe count
  logic [15:0] stripes_reg;

  rmsc_ahb_count_sync #(
    .WIDTH(16)
  ) u_stripes_sync (
    .pix_clk  (pix_clk),
    .pix_rst  (pix_rst),
    .pix_count(stripes),
    .fab_clk  (fab_clk),
    .fab_rst_n(fab_rst_n),
    .fab_clear(pix_rst_fab),
    .fab_count(stripes_reg)
  );

  // Events
  logic done_event;
  logic frame_err_event;

  rmsc_ahb_pulse_sync u_done_sync (
    .pix_clk  (pix_clk),
    .pix_rst  (pix_rst),
    .pix_pulse(done_pulse),
    .fab_clk  (fab_clk),
    .fab_pulse(done_event)
  );

  rmsc_ahb_pulse_sync u_frame_err_sync (
    .pix_clk  (pix_clk),
    .pix_rst  (pix_rst),
    .pix_pulse(frame_err_pulse),
    .fab_clk  (fab_clk),
    .fab_pulse(frame_err_event)
  );

  // STATUS sticky bits, a new event wins over a clear in the same cycle
  logic status_done;
  logic status_frame_err;
  logic status_done_next;
  logic status_frame_err_next;

  assign status_done_next = done_event | (status_done & ~(write_select[INDEX_STATUS] & ahb_hwdata[1]));
  assign status_frame_err_next = frame_err_event | (status_frame_err & ~(write_select[INDEX_STATUS] & ahb_hwdata[2]));

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      status_done <= 1'b0;
      status_frame_err <= 1'b0;
      ahb_irq <= 1'b0;
    end else begin
      status_done <= status_done_next;
      status_frame_err <= status_frame_err_next;
      ahb_irq <= (status_done_next & ctrl_next[1]) | (status_frame_err_next & ctrl_next[2]);
    end
  end

  // Read data
  logic [31:0] read_word;

  always_comb begin
    read_word = 32'd0;
    case (phase_index)
      INDEX_ID: begin
        read_word = ID_VALUE;
      end
      INDEX_CTRL: begin
        read_word[2:0] = {ctrl_irq_err_en, ctrl_irq_done_en, ctrl_enable};
      end
      INDEX_STATUS: begin
        read_word[5:0] = {bist_pass_reg & bist_done_status, bist_done_status, bist_active_fab, status_frame_err, status_done, status_busy};
      end
      INDEX_WIDTH: begin
        read_word[11:0] = width_reg;
      end
      INDEX_HEIGHT: begin
        read_word[13:0] = height_reg;
      end
      INDEX_CONF_SHIFT: begin
        read_word[3:0] = conf_shift_reg;
      end
      INDEX_GAIN_R: begin
        read_word[9:0] = gain_r_reg;
      end
      INDEX_GAIN_G: begin
        read_word[9:0] = gain_g_reg;
      end
      INDEX_GAIN_B: begin
        read_word[9:0] = gain_b_reg;
      end
      INDEX_INV_R: begin
        read_word[9:0] = inv_r_reg;
      end
      INDEX_INV_G: begin
        read_word[9:0] = inv_g_reg;
      end
      INDEX_INV_B: begin
        read_word[9:0] = inv_b_reg;
      end
      INDEX_STRIPES: begin
        read_word[15:0] = stripes_reg;
      end
      INDEX_BIST_FAIL: begin
        read_word[11:0] = bist_fail_reg & {12{bist_done_status}};
      end
      default: begin
        read_word = 32'd0;
      end
    endcase
  end

  assign ahb_hrdata = read_phase ? read_word : 32'd0;

  // Status levels, registered before they cross
  always_ff @(posedge pix_clk) begin
    if (pix_rst) begin
      busy_pix <= 1'b0;
      bist_active_pix <= 1'b0;
      bist_done_pix <= 1'b0;
    end else begin
      busy_pix <= busy;
      bist_active_pix <= bist_active;
      bist_done_pix <= bist_done;
    end
  end

  // Configuration toggles and ENABLE
  // ENABLE only gates the start of a stripe, so it crosses as a plain level and needs no cfg_load.
  logic [CONFIG_COUNT-1:0] config_toggle_pix;
  logic [CONFIG_COUNT-1:0] config_toggle_seen;
  logic                    enable_pix;

  rmsc_sync #(
    .WIDTH (CONFIG_COUNT + 1),
    .STAGES(2)
  ) u_config_sync (
    .clk(pix_clk),
    .d  ({ctrl_enable, config_toggle}),
    .q  ({enable_pix, config_toggle_pix})
  );

  always_ff @(posedge pix_clk) begin
    config_toggle_seen <= config_toggle_pix;
  end

  always_ff @(posedge pix_clk) begin
    if (pix_rst) begin
      cfg_enable <= 1'b0;
    end else begin
      cfg_enable <= enable_pix;
    end
  end

  // Shadow bookkeeping
  // A register is stale from the arrival of its toggle until it is copied, and cfg_load copies only stale registers,
  // so a write still in flight leaves the old value in the shadow. The exception is a second write to a register that
  // is already stale: if cfg_load lands within one pix_clk cycle of it, the copy can catch its bits changing.
  logic [CONFIG_COUNT-1:0] config_stale;
  logic [CONFIG_COUNT-1:0] config_stale_next;
  logic [CONFIG_COUNT-1:0] config_copy;

  assign config_copy = (config_stale | (config_toggle_pix ^ config_toggle_seen)) & {CONFIG_COUNT{cfg_load}};
  assign config_stale_next = (config_stale | (config_toggle_pix ^ config_toggle_seen)) & ~{CONFIG_COUNT{cfg_load}};

  always_ff @(posedge pix_clk) begin
    if (pix_rst) begin
      config_stale <= '1;
      cfg_current <= 1'b0;
    end else begin
      config_stale <= config_stale_next;
      cfg_current <= ~|config_stale_next;
    end
  end

  // Shadow registers
  always_ff @(posedge pix_clk) begin
    if (pix_rst) begin
      cfg_width <= WIDTH_RESET;
      cfg_height <= HEIGHT_RESET;
      cfg_conf_shift <= CONF_SHIFT_RESET;
      cfg_gain_r <= SCALE_RESET;
      cfg_gain_g <= SCALE_RESET;
      cfg_gain_b <= SCALE_RESET;
      cfg_inv_r <= SCALE_RESET;
      cfg_inv_g <= SCALE_RESET;
      cfg_inv_b <= SCALE_RESET;
    end else begin
      if (config_copy[0]) begin
        cfg_width <= width_reg;
      end
      if (config_copy[1]) begin
        cfg_height <= height_reg;
      end
      if (config_copy[2]) begin
        cfg_conf_shift <= conf_shift_reg;
      end
      if (config_copy[3]) begin
        cfg_gain_r <= gain_r_reg;
      end
      if (config_copy[4]) begin
        cfg_gain_g <= gain_g_reg;
      end
      if (config_copy[5]) begin
        cfg_gain_b <= gain_b_reg;
      end
      if (config_copy[6]) begin
        cfg_inv_r <= inv_r_reg;
      end
      if (config_copy[7]) begin
        cfg_inv_g <= inv_g_reg;
      end
      if (config_copy[8]) begin
        cfg_inv_b <= inv_b_reg;
      end
    end
  end

endmodule
