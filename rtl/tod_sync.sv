// Time of day into clk_core

module tod_sync (
  input  logic        scan_enable,
  input  logic        clk_tod,
  input  logic        tod_rst_n,
  input  logic [47:0] tod_count,
  input  logic        clk,
  input  logic        rst_n,
  output logic [47:0] tod,
  output logic        tod_valid,
  output logic        tod_jump
);

  logic [47:0] board;
  logic [47:0] count;
  logic [47:0] count_next;
  logic [47:0] count_gray;
  logic [47:0] gray;
  logic [47:0] difference;
  logic [47:0] expected;
  logic        settled;
  logic        loaded;
  logic        offset_changed;
  logic        reload_busy;
  logic        reload_start;
  logic        valid_tod;

  logic [47:0] gray_seen;
  logic        valid_seen;
  logic        reload_pulse;
  logic        reload_taken;
  logic [47:0] reload_data;
  logic        reloaded;
  logic [47:0] core_offset;
  logic        core_offset_valid;
  logic [47:0] binary;
  logic [47:0] binary_q;
  logic [24:0] low_sum;
  logic [23:0] high_count;
  logic [23:0] high_offset;

  // Capture the board count
  always_ff @(posedge clk_tod) begin
    board <= tod_count;
  end

  // Step the own count and its Gray copy
  assign count_next = count + 48'd1;

  gray_encode #(
    .WIDTH(48)
  ) u_count_gray (
    .binary(count_next),
    .gray(count_gray)
  );

  always_ff @(posedge clk_tod) begin
    if (!tod_rst_n) begin
      count <= '0;
      gray <= '0;
    end else begin
      count <= count_next;
      gray <= count_gray;
    end
  end

  // Track the offset of the board count
  // Any step other than +1 changes the offset, which is then reloaded.
  // expected is the board count that a step of +1 gives, which is the own
  // count plus the offset last sent. Comparing the board with it instead of
  // the difference with the offset keeps the subtraction off the reload's
  // load enable. The time of day is invalid in both domains until the
  // acknowledge returns.
  assign difference = board - count;
  assign offset_changed = !loaded || (board != expected);
  assign reload_start = settled && offset_changed && !reload_busy;

  always_ff @(posedge clk_tod) begin
    if (!tod_rst_n) begin
      expected <= '0;
      settled <= 1'b0;
      loaded <= 1'b0;
      valid_tod <= 1'b0;
    end else begin
      settled <= 1'b1;
      expected <= (reload_start ? board : expected) + 48'd1;
      if (reload_start) begin
        loaded <= 1'b1;
      end
      valid_tod <= settled && !offset_changed && !reload_busy;
    end
  end

  held_data_sync #(
    .WIDTH(48)
  ) u_reload (
    .scan_enable(scan_enable),
    .src_clk(clk_tod),
    .src_rst_n(tod_rst_n),
    .src_load(reload_start),
    .src_data(difference),
    .src_busy(reload_busy),
    .dst_clk(clk),
    .dst_rst_n(rst_n),
    .dst_pulse(reload_pulse),
    .dst_taken(reload_taken),
    .dst_data(reload_data)
  );

  // Bring the Gray count and the valid flag across
  sync_cell #(
    .WIDTH(48)
  ) u_gray_sync (
    .clk(clk),
    .d(gray),
    .q(gray_seen)
  );

  sync_cell u_valid_sync (
    .clk(clk),
    .d(valid_tod),
    .q(valid_seen)
  );

  // Take each reload as the new offset
  // The first request taken after a core reset repeats a reload that was
  // already counted, or finds none since a time-of-day reset, so it raises
  // no jump event.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reloaded <= 1'b0;
      tod_jump <= 1'b0;
    end else begin
      tod_jump <= reload_pulse && reloaded;
      if (reload_taken) begin
        reloaded <= 1'b1;
      end
    end
  end

  // Keep the offset of the last reload
  logic core_offset_clk;

  clock_gate u_core_offset_gate (
    .clk(clk),
    .enable(reload_pulse || !rst_n),
    .test_enable(scan_enable),
    .gated_clk(core_offset_clk)
  );

  always_ff @(posedge core_offset_clk) begin
    if (!rst_n) begin
      core_offset <= '0;
      core_offset_valid <= 1'b0;
    end else begin
      core_offset <= reload_data;
      core_offset_valid <= 1'b1;
    end
  end

  // Decode the Gray count
  gray_decode #(
    .WIDTH(48)
  ) u_decode (
    .gray(gray_seen),
    .binary(binary)
  );

  always_ff @(posedge clk) begin
    binary_q <= binary;
  end

  // Add the offset in two halves
  always_ff @(posedge clk) begin
    low_sum <= {1'b0, binary_q[23:0]} + {1'b0, core_offset[23:0]};
    high_count <= binary_q[47:24];
    high_offset <= core_offset[47:24];
  end

  always_ff @(posedge clk) begin
    tod[23:0] <= low_sum[23:0];
    tod[47:24] <= high_count + high_offset + {23'd0, low_sum[24]};
  end

  // Flag the copy valid ahead of the value
  // The flag takes one stage after its synchronizer and the value three, so a
  // reset of the count is seen as invalid two cycles before it shows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tod_valid <= 1'b0;
    end else begin
      tod_valid <= valid_seen && core_offset_valid && !reload_pulse;
    end
  end

endmodule
