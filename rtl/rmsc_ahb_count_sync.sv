// Counter value from pix_clk to fab_clk as held data, sampled again after every two-phase handshake. The fab side
// reads 0 while fab_clear (the pixel reset synchronized to fab_clk) is 1, and loads nothing until a sample taken
// after the pixel reset's release has crossed.
module rmsc_ahb_count_sync #(
  parameter int WIDTH = 16
) (
  input  logic             pix_clk,
  input  logic             pix_rst,
  input  logic [WIDTH-1:0] pix_count,
  input  logic             fab_clk,
  input  logic             fab_rst_n,
  input  logic             fab_clear,
  output logic [WIDTH-1:0] fab_count
);

  logic             sample_toggle;
  logic [WIDTH-1:0] sample_hold;
  logic             launch;
  logic             toggle_fab;
  logic             toggle_seen;
  logic             toggle_seen_pix;

  // Sample side
  // A new sample is taken as soon as the fab side has seen the previous toggle, so the hold register never changes
  // while it is being read. It has no reset and keeps its value through pix_rst for the same reason.
  assign launch = (sample_toggle == toggle_seen_pix);

  always_ff @(posedge pix_clk) begin
    if (pix_rst) begin
      sample_toggle <= 1'b0;
    end else if (launch) begin
      sample_toggle <= ~sample_toggle;
    end
  end

  always_ff @(posedge pix_clk) begin
    if (!pix_rst && launch) begin
      sample_hold <= pix_count;
    end
  end

  // Capture side
  rmsc_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_toggle_sync (
    .clk(fab_clk),
    .d  (sample_toggle),
    .q  (toggle_fab)
  );

  always_ff @(posedge fab_clk) begin
    toggle_seen <= toggle_fab;
  end

  // The toggle that pix_rst forces back carries no new sample. It changes one pix_clk cycle after pix_rst rises and
  // crosses as pix_rst does, so with pix_rst_n held low for more than three fab_clk cycles it arrives while fab_clear
  // is 1 and is dropped.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n || fab_clear) begin
      fab_count <= '0;
    end else if (toggle_fab != toggle_seen) begin
      fab_count <= sample_hold;
    end
  end

  rmsc_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_seen_sync (
    .clk(pix_clk),
    .d  (toggle_seen),
    .q  (toggle_seen_pix)
  );

endmodule
