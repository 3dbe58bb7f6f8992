// IEEE 1149.1 test access port with a 4-bit instruction register. Besides IDCODE and BYPASS it carries BIST_CTRL, whose
// one bit sets the BIST start request on the falling edge of tck in Update-DR, and BIST_STATUS, which captures the BIST
// result and the fail logs of the twelve SRAM collars. All data registers share one 194-bit shift register, entered at
// the selected register's length. The controller, the instruction and the start request reset asynchronously with
// trst_n.
module rmsc_tap (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,

  output logic         bist_start_req,
  input  logic         bist_done_sync,
  input  logic         bist_pass_sync,
  input  logic [191:0] bist_log
);

  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL = 4'b0100;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0]  IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE = 32'h1A5C_0C0B;
  localparam int          STATUS_BITS = 194;

  // Controller states, coded as in the standard
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] RESET = 4'hF;

  // Keep the standard's four-bit code, so that synthesis does not recode the controller into sixteen more reset flops
  (* fsm_encoding = "none" *) logic [3:0] state;
  logic [3:0] next_state;

  always_comb begin
    case (state)
      RESET:      next_state = tms ? RESET : RUN_IDLE;
      RUN_IDLE:   next_state = tms ? SELECT_DR : RUN_IDLE;
      SELECT_DR:  next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  next_state = tms ? SELECT_DR : RUN_IDLE;
      SELECT_IR:  next_state = tms ? RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:    next_state = tms ? SELECT_DR : RUN_IDLE;
    endcase
  end

  // Asynchronous reset flops, kept off the scan chains
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= RESET;
    end else begin
      state <= next_state;
    end
  end

  // Capture and shift flags for the data register, registered from the next state so that each of its 194 bits
  // decodes one flop instead of the state code. They need no reset, because every scan passes Capture-DR before its
  // data is used.
  logic in_capture_dr;
  logic in_shift_dr;

  always_ff @(posedge tck) begin
    in_capture_dr <= (next_state == CAPTURE_DR);
    in_shift_dr <= (next_state == SHIFT_DR);
  end

  // Instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // The instruction is the register's latched parallel output, which the standard updates on the falling edge of tck
  // in Update-IR, and sets to IDCODE in Test-Logic-Reset
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // Data registers
  logic select_idcode;
  logic select_ctrl;
  logic select_status;
  logic select_one_bit;

  assign select_idcode = (instruction == IR_IDCODE);
  assign select_ctrl = (instruction == IR_BIST_CTRL);
  assign select_status = (instruction == IR_BIST_STATUS);
  assign select_one_bit = ~select_idcode & ~select_status;

  logic [STATUS_BITS-1:0] data_shift;

  // The log is held data and is read only once done has been synchronized. Pass rises one pix_clk cycle before done
  // and the two cross separately, so pass is captured only with the synchronized done as well.
  always_ff @(posedge tck) begin
    if (in_capture_dr) begin
      if (select_status) begin
        data_shift <= {bist_done_sync ? bist_log : 192'd0, bist_pass_sync & bist_done_sync, bist_done_sync};
      end else if (select_idcode) begin
        data_shift[31:0] <= IDCODE;
      end else if (select_ctrl) begin
        data_shift[0] <= bist_start_req;
      end else begin
        data_shift[0] <= 1'b0;
      end
    end else if (in_shift_dr) begin
      data_shift <= {tdi, data_shift[STATUS_BITS-1:1]};
      if (select_idcode) begin
        data_shift[31] <= tdi;
      end
      if (select_one_bit) begin
        data_shift[0] <= tdi;
      end
    end
  end

  // The start request is BIST_CTRL's latched parallel output, updated on the falling edge of tck in Update-DR as the
  // standard has it, so that a request stands from that edge even when tck stops low there or trst_n follows. It must
  // come up low without a tck edge, because tck is idle in the field when trst_n is pulsed at power-up, and therefore
  // resets asynchronously like the controller.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start_req <= 1'b0;
    end else if (state == RESET) begin
      bist_start_req <= 1'b0;
    end else if (state == UPDATE_DR && select_ctrl) begin
      bist_start_req <= data_shift[0];
    end
  end

  // Test data out, on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      if (state == SHIFT_IR) begin
        tdo <= ir_shift[0];
      end else if (state == SHIFT_DR) begin
        tdo <= data_shift[0];
      end else begin
        tdo <= 1'b0;
      end
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
