// Ingress port and overhead locator

module ingress_port (
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic [131:0] ing_block,
  input  logic [1:0]   ing_valid,
  input  logic         edge_from_b,
  input  logic [47:0]  tod,
  input  logic         tod_valid,
  output logic [131:0] block,
  output logic [1:0]   block_valid,
  output logic [1:0]   block_marker,
  output logic         oh_seen,
  output logic         oh_crc_ok,
  output logic [47:0]  oh_timestamp,
  output logic [1:0]   crc_errors,
  output logic         lock
);

  localparam logic [14:0] SPACING_A = 15'd20461;
  localparam logic [14:0] SPACING_B = 15'd10231;

  // I0 port registers
  logic [131:0] port_block;
  logic [1:0]   port_valid;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      port_valid <= 2'b00;
    end else begin
      port_valid <= ing_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_block <= ing_block;
  end

  // I1 pattern match and CRC check
  // The CRC compare is registered here, one stage ahead of the lock walk,
  // so that the timestamp gate's enable is a few levels after a register.
  logic [1:0]   pattern;
  logic [1:0][15:0] early_sum;
  logic [1:0][15:0] late_sum;
  logic [131:0]     s1_block;
  logic [1:0]       s1_valid;
  logic [1:0]       s1_pattern;
  logic [1:0]       s1_match;
  logic             s1_from_b;

  for (genvar i = 0; i < 2; i++) begin : g_block
    crc16_check u_crc (
      .payload(port_block[66*i + 2 +: 64]),
      .early_sum(early_sum[i]),
      .late_sum(late_sum[i])
    );

    assign pattern[i] = (port_block[66*i +: 2] == 2'b10) && (port_block[66*i + 2 +: 8] == 8'h4B)
                        && (port_block[66*i + 10 +: 4] == 4'h5);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 2'b00;
    end else begin
      // Drop the illegal pattern 10 whole
      s1_valid <= port_valid[0] ? port_valid : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    s1_block <= port_block;
    s1_pattern <= pattern;
    s1_match[0] <= early_sum[0] == late_sum[0];
    s1_match[1] <= early_sum[1] == late_sum[1];
    s1_from_b <= edge_from_b;
  end

  // I2 lock and marker
  logic [1:0]  good;
  logic [1:0]  bad_crc;
  logic        locked_q;
  logic        missed_q;
  logic [14:0] remaining_q;
  logic [1:0]  expected_q;
  logic        locked_next;
  logic        missed_next;
  logic        broken;
  logic        restarted;
  logic        restart_index;
  logic [1:0]  marker;
  logic        seen;
  logic        seen_ok;
  logic [1:0]  count;
  logic [14:0] spacing;
  logic [14:0] remaining_next;
  logic [1:0]  expected_next;
  logic        s2_from_b;
  logic        rate_change;

  for (genvar i = 0; i < 2; i++) begin : g_check
    assign good[i] = s1_valid[i] && s1_pattern[i] && s1_match[i];
    assign bad_crc[i] = s1_valid[i] && s1_pattern[i] && !s1_match[i];
  end

  // Start the lock anew on a rate change
  // The blocks carry the PLL of the edge that took them, so blocks of the old
  // rate that the outgoing PLL takes after the change are still walked with
  // the old lock. The first blocks of the new rate are walked from the cleared
  // state, as after a reset, and locked by their first overhead block.
  always_ff @(posedge clk) begin
    s2_from_b <= s1_from_b;
  end

  assign rate_change = s1_from_b != s2_from_b;

  // Walk both blocks in arrival order
  // Every passing overhead block starts the count anew and is marked and
  // timestamped. One that is not at the expected position breaks the lock for
  // a cycle, so that the controller drops an alignment built on the old one.
  always_comb begin
    locked_next = locked_q && !rate_change;
    missed_next = missed_q && !rate_change;
    broken = 1'b0;
    restarted = 1'b0;
    restart_index = 1'b0;
    marker = 2'b00;
    seen = 1'b0;
    seen_ok = 1'b0;
    for (int i = 0; i < 2; i++) begin
      logic expected;
      expected = expected_q[i] && !restarted && locked_next;
      if (s1_valid[i]) begin
        if (good[i]) begin
          broken = broken || (locked_next && !expected);
          locked_next = 1'b1;
          missed_next = 1'b0;
          marker = 2'b00;
          marker[i] = 1'b1;
          seen = 1'b1;
          seen_ok = 1'b1;
          restarted = 1'b1;
          restart_index = i[0];
        end else if (expected && !missed_next) begin
          marker[i] = 1'b1;
          seen = 1'b1;
          seen_ok = 1'b0;
          missed_next = 1'b1;
          restarted = 1'b1;
          restart_index = i[0];
        end else if (expected) begin
          broken = 1'b1;
          locked_next = 1'b0;
          missed_next = 1'b0;
        end
      end
    end
  end

  // Count blocks to the expected position
  assign count = {1'b0, s1_valid[0]} + {1'b0, s1_valid[1]};
  assign spacing = s1_from_b ? SPACING_B : SPACING_A;

  always_comb begin
    if (restarted) begin
      remaining_next = spacing - ((restart_index == 1'b0 && s1_valid[1]) ? 15'd2 : 15'd1);
      expected_next = 2'b00;
    end else begin
      remaining_next = remaining_q - {13'd0, count};
      expected_next[0] = remaining_q == {13'd0, count};
      expected_next[1] = remaining_q == {13'd0, count} + 15'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked_q <= 1'b0;
      missed_q <= 1'b0;
      lock <= 1'b0;
      remaining_q <= '0;
      expected_q <= 2'b00;
      oh_seen <= 1'b0;
      oh_crc_ok <= 1'b0;
      crc_errors <= 2'd0;
    end else begin
      locked_q <= locked_next;
      missed_q <= missed_next;
      lock <= locked_next && !broken;
      expected_q <= expected_next;
      remaining_q <= remaining_next;
      oh_seen <= seen;
      oh_crc_ok <= seen && seen_ok && tod_valid;
      crc_errors <= {1'b0, bad_crc[0]} + {1'b0, bad_crc[1]};
    end
  end

  // Take the timestamp at I2 on every PHY
  logic timestamp_clk;

  clock_gate u_oh_timestamp_gate (
    .clk(clk),
    .enable(seen),
    .test_enable(scan_enable),
    .gated_clk(timestamp_clk)
  );

  always_ff @(posedge timestamp_clk) begin
    oh_timestamp <= tod;
  end

  // I2 blocks and markers
  logic [131:0] s2_block;
  logic [1:0]   s2_valid;
  logic [1:0]   s2_marker;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 2'b00;
      s2_marker <= 2'b00;
    end else begin
      s2_valid <= s1_valid;
      s2_marker <= marker;
    end
  end

  always_ff @(posedge clk) begin
    s2_block <= s1_block;
  end

  // I3 hand-over to the write gearbox
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 2'b00;
      block_marker <= 2'b00;
    end else begin
      block_valid <= s2_valid;
      block_marker <= s2_marker;
    end
  end

  always_ff @(posedge clk) begin
    block <= s2_block;
  end

endmodule
