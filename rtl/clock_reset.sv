// Clock muxes and reset synchronizers

module clock_reset (
  input  logic clk_pll_a,
  input  logic clk_pll_b,
  input  logic clk_scan,
  input  logic rate_sel,
  input  logic test_mode,
  input  logic rst_core_n,
  input  logic rst_tod_n,
  input  logic rst_prx_n,
  input  logic presetn,
  input  logic clk_tod,
  input  logic clk_prx,
  input  logic pclk,
  output logic clk_core,
  output logic edge_from_b,
  output logic core_rst_n,
  output logic tod_rst_n_sync,
  output logic prx_rst_n_sync,
  output logic apb_rst_n
);

  logic pll_a_n;
  logic pll_b_n;
  logic clear_a_n;
  logic clear_b_n;
  logic rate_a_meta_n;
  logic rate_a;
  logic rate_b_meta_n;
  logic rate_b;
  logic other_a_meta_n;
  logic enable_b_at_a;
  logic other_b_meta_n;
  logic enable_a_at_b;
  logic enable_a;
  logic enable_b;
  logic disable_a;
  logic disable_b;
  logic gated_a_n;
  logic gated_b_n;
  logic pll_clk;

  // Clock each side on the falling edge of its own PLL
  INVx1_ASAP7_75t_R u_pll_a_inv (
    .A(clk_pll_a),
    .Y(pll_a_n)
  );

  INVx1_ASAP7_75t_R u_pll_b_inv (
    .A(clk_pll_b),
    .Y(pll_b_n)
  );

  // Clear only the side that rate_sel does not select. The selected side
  // keeps clocking the core through its reset, and a stopped outgoing PLL
  // can no longer hold the mux. The clear also sets that side's two
  // synchronizers to read "disable", so a PLL that restarts after the clear
  // finds its side off instead of the values from before it stopped.
  assign clear_a_n = rst_core_n | ~rate_sel;
  assign clear_b_n = rst_core_n | rate_sel;

  // Synchronize rate_sel into PLL A
  // The cells give only QN, so every second stage restores the polarity.
  DFFASRHQNx1_ASAP7_75t_R u_rate_a_meta (
    .CLK(pll_a_n),
    .D(rate_sel),
    .RESETN(1'b1),
    .SETN(clear_a_n),
    .QN(rate_a_meta_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_rate_a_sync (
    .CLK(pll_a_n),
    .D(rate_a_meta_n),
    .RESETN(clear_a_n),
    .SETN(1'b1),
    .QN(rate_a)
  );

  // Synchronize the B enable into PLL A
  DFFASRHQNx1_ASAP7_75t_R u_other_a_meta (
    .CLK(pll_a_n),
    .D(enable_b),
    .RESETN(1'b1),
    .SETN(clear_a_n),
    .QN(other_a_meta_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_other_a_sync (
    .CLK(pll_a_n),
    .D(other_a_meta_n),
    .RESETN(clear_a_n),
    .SETN(1'b1),
    .QN(enable_b_at_a)
  );

  // Enable A while rate_sel is 0 and B is seen off
  // The flop holds the inverted enable, so its set pin is the clear.
  assign disable_a = rate_a | enable_b_at_a;

  DFFASRHQNx1_ASAP7_75t_R u_enable_a (
    .CLK(pll_a_n),
    .D(disable_a),
    .RESETN(1'b1),
    .SETN(clear_a_n),
    .QN(enable_a)
  );

  // Synchronize rate_sel into PLL B
  DFFASRHQNx1_ASAP7_75t_R u_rate_b_meta (
    .CLK(pll_b_n),
    .D(rate_sel),
    .RESETN(clear_b_n),
    .SETN(1'b1),
    .QN(rate_b_meta_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_rate_b_sync (
    .CLK(pll_b_n),
    .D(rate_b_meta_n),
    .RESETN(1'b1),
    .SETN(clear_b_n),
    .QN(rate_b)
  );

  // Synchronize the A enable into PLL B
  DFFASRHQNx1_ASAP7_75t_R u_other_b_meta (
    .CLK(pll_b_n),
    .D(enable_a),
    .RESETN(1'b1),
    .SETN(clear_b_n),
    .QN(other_b_meta_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_other_b_sync (
    .CLK(pll_b_n),
    .D(other_b_meta_n),
    .RESETN(clear_b_n),
    .SETN(1'b1),
    .QN(enable_a_at_b)
  );

  // Enable B while rate_sel is 1 and A is seen off
  assign disable_b = ~rate_b | enable_a_at_b;

  DFFASRHQNx1_ASAP7_75t_R u_enable_b (
    .CLK(pll_b_n),
    .D(disable_b),
    .RESETN(1'b1),
    .SETN(clear_b_n),
    .QN(enable_b)
  );

  // Gate each PLL and join the two sides
  // NAND into NAND is the AND-OR of the two sides. Every edge passes one
  // rising and one falling stage, which keeps rise and fall delays equal.
  NAND2x1p5_ASAP7_75t_R u_gate_a (
    .A(clk_pll_a),
    .B(enable_a),
    .Y(gated_a_n)
  );

  NAND2x1p5_ASAP7_75t_R u_gate_b (
    .A(clk_pll_b),
    .B(enable_b),
    .Y(gated_b_n)
  );

  NAND2x1p5_ASAP7_75t_R u_pll_join (
    .A(gated_a_n),
    .B(gated_b_n),
    .Y(pll_clk)
  );

  // Mark each clk_core edge with the PLL that gave it
  // B's enable reads 0 at every PLL A edge that the mux passes and 1 at every
  // PLL B edge, because each enable changes only on its own PLL's falling edge
  // and only after the other side's enable has fallen. In mode B the path is
  // half a PLL B period plus the tree's insertion delay.
  always_ff @(posedge clk_core) begin
    edge_from_b <= enable_b;
  end

  // Select the scan clock in test mode
  clock_mux u_scan_mux (
    .clk0(pll_clk),
    .clk1(clk_scan),
    .select(test_mode),
    .clk_out(clk_core)
  );

  // Release each reset in its own domain
  reset_sync u_reset_core (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_reset_tod (
    .clk(clk_tod),
    .rst_in_n(rst_tod_n),
    .test_mode(test_mode),
    .rst_out_n(tod_rst_n_sync)
  );

  reset_sync u_reset_prx (
    .clk(clk_prx),
    .rst_in_n(rst_prx_n),
    .test_mode(test_mode),
    .rst_out_n(prx_rst_n_sync)
  );

  reset_sync u_reset_apb (
    .clk(pclk),
    .rst_in_n(presetn),
    .test_mode(test_mode),
    .rst_out_n(apb_rst_n)
  );

endmodule
