// Alignment controller

module align_ctrl #(
  parameter int WRITTEN_LATENCY = 1
) (
  input  logic             scan_enable,
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rate_sel,
  input  logic             edge_from_b,
  input  logic [47:0]      tod,
  input  logic             tod_valid,
  input  logic             enable,
  input  logic [9:0]       release_delay,
  input  logic [5:0]       lead,
  input  logic             realign,
  input  logic             inject_arm,
  input  logic [3:0]       inject_mask,
  input  logic             inject_pair,
  input  logic [8:0]       inject_bit,
  input  logic [3:0]       oh_seen,
  input  logic [3:0]       oh_crc_ok,
  input  logic [3:0][47:0] oh_timestamp,
  input  logic [3:0]       lock,
  input  logic [3:0][15:0] written,
  input  logic [3:0]       overflow,
  input  logic [3:0]       underrun,
  input  logic [3:0]       marker_error,
  input  logic [3:0]       anchored,
  output logic             write_slot,
  output logic [1:0]       release_count,
  output logic             release_oh,
  output logic             flush,
  output logic             mode_b,
  output logic [3:0]       inject,
  output logic             inject_double,
  output logic [8:0]       inject_position,
  output logic             aligned,
  output logic             position_epoch,
  output logic             position_missed,
  output logic             aligned_rise,
  output logic             aligned_fall,
  output logic [3:0]       peer_errors,
  output logic [47:0]      epoch,
  input  logic             clk_tod,
  input  logic             tod_rst_n,
  output logic             tx_send,
  output logic             tx_has_timestamp,
  output logic [47:0]      tx_timestamp,
  output logic             tx_rate,
  input  logic             rx_reset,
  input  logic             rx_timestamp_valid,
  input  logic [47:0]      rx_timestamp,
  input  logic             rx_none,
  input  logic             rx_rate,
  input  logic [1:0]       rx_errors
);

  localparam logic [15:0] SPACING_A = 16'd20461;
  localparam logic [15:0] SPACING_B = 16'd10231;
  localparam logic [2:0]  BASE_STEP_STEADY = 3'd1;
  localparam logic [2:0]  BASE_STEP_FIRST = 3'(2 + WRITTEN_LATENCY);

  // A flush loaded up to five edges after an overhead release clears it from
  // the lanes' decision pipeline, so the release is counted only after that.
  localparam logic [2:0]  LEAVE_STEP = 3'd5;

  // Rate and lock
  logic        rate_seen;
  logic        rate_change;
  logic [15:0] spacing;
  logic        lock_all;

  // Least written count
  logic [15:0] least_low;
  logic [15:0] least_high;
  logic [15:0] least;

  // Timestamp collection
  logic [47:0]       stamp_now;
  logic              walked_from_b;
  logic              stamped_from_b;
  logic              previous_from_b;
  logic              keep_open;
  logic              position_open;
  logic [3:0]        position_seen;
  logic              position_failed;
  logic [47:0]       position_latest;
  logic [11:0]       position_timer;
  logic [3:0]        seen_next;
  logic              failed_next;
  logic [47:0]       latest_next;
  logic              close;
  logic [1:0]        tag;
  logic              local_busy;
  logic              sent;

  // Epoch and target
  logic              expect_valid;
  logic [1:0]        expect_tag;
  logic              armed;
  logic              arm_load;
  logic [47:0]       target;
  logic              result_pulse;
  logic [103:0]      result;
  logic              missing;
  logic [47:0]       armed_epoch;
  logic [47:0]       previous_epoch;
  logic [24:0]       standin_low;
  logic [24:0]       reported_low;
  logic [23:0]       standin_high;
  logic [47:0]       standin_target;
  logic [47:0]       reported_target;
  logic [1:0]        source;
  logic [1:0]        source_q;
  logic [1:0]        compared_source;
  logic [47:0]       release_target;
  logic [23:0]       high_difference;
  logic              high_ahead;
  logic              high_equal;
  logic              high_half;
  logic              low_reached;
  logic              reached;
  logic              overhead_release;

  // Release state
  logic [2:0]        step;
  logic              first;
  logic              epoch_release;
  logic [2:0]        base_step;
  logic              settling;
  logic [17:0]       start_plus_one;
  logic [17:0]       start_plus_two;
  logic [17:0]       start_low;
  logic [17:0]       start_high;
  logic [16:0]       sum;
  logic [16:0]       sum_plus_one;
  logic [16:0]       sum_plus_one_next;
  logic [16:0]       sum_plus_two_next;
  logic [16:0]       sum_plus_three_next;
  logic [15:0]       remaining;
  logic [15:0]       remaining_less_one;
  logic [15:0]       remaining_less_two;
  logic              more_one;
  logic              more_two;
  logic [1:0]        count;
  logic              at_overhead;
  logic              stop;
  logic [1:0]        leaving;

  // Synchronize rate_sel
  sync_cell u_rate_sync (
    .clk(clk),
    .d(rate_sel),
    .q(rate_seen)
  );

  always_ff @(posedge clk) begin
    mode_b <= rate_seen;
  end

  assign rate_change = rate_seen != mode_b;
  assign spacing = mode_b ? SPACING_B : SPACING_A;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_all <= 1'b0;
    end else begin
      lock_all <= &lock;
    end
  end

  // Toggle the write slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b1;
    end else begin
      write_slot <= ~write_slot;
    end
  end

  // Take the least written count in two stages
  always_ff @(posedge clk) begin
    least_low <= (written[0] < written[1]) ? written[0] : written[1];
    least_high <= (written[2] < written[3]) ? written[2] : written[3];
    least <= (least_low < least_high) ? least_low : least_high;
  end

  // Take the timestamp of the lanes seen in this cycle
  // Every lane stamps from the one core copy at the same stage, so lanes seen
  // together carry equal timestamps and the last arrival holds the latest.
  always_comb begin
    stamp_now = '0;
    for (int n = 0; n < 4; n++) begin
      stamp_now = stamp_now | (oh_seen[n] ? oh_timestamp[n] : 48'd0);
    end
  end

  // Carry the PLL of each edge to the lanes' timestamp stage
  // The bit of the blocks at I1 and at I2, as in every lane.
  always_ff @(posedge clk) begin
    walked_from_b <= edge_from_b;
    stamped_from_b <= walked_from_b;
    previous_from_b <= stamped_from_b;
  end

  // Collect one overhead position
  // A position closes when all four lanes have seen its overhead block, or
  // after 4,096 cycles with the missing lanes counted as giving no timestamp.
  // The close launches the crossing in the cycle that the last lane's
  // registers show its timestamp, to keep the peer word within 8 ticks. The
  // path from the lane registers is an OR, a compare and the load enable.
  // A change of PLL at I2 forgets the open position, because its missing
  // lanes give their next overhead block at the new rate.
  assign keep_open = position_open && (stamped_from_b == previous_from_b);
  assign seen_next = (keep_open ? position_seen : 4'd0) | oh_seen;
  assign failed_next = (keep_open && position_failed) || (|(oh_seen & ~oh_crc_ok));
  assign latest_next = (|oh_seen) ? stamp_now : position_latest;
  assign close = (seen_next == 4'hF) || (keep_open && (position_timer == 12'hFFF));

  // The latest timestamp also loads in the closing cycle, where it is not
  // used again: a new position opens only with a lane seen, which replaces
  // it. This gives the whole position one load enable.
  logic position_clk;

  clock_gate u_position_gate (
    .clk(clk),
    .enable(!rst_n || !tod_valid || position_open || (|oh_seen)),
    .test_enable(scan_enable),
    .gated_clk(position_clk)
  );

  // A rate change forgets the open position as a time-of-day reload does,
  // because its missing lanes give their next overhead block in the new mode.
  always_ff @(posedge position_clk) begin
    if (!rst_n || !tod_valid || rate_change) begin
      position_open <= 1'b0;
      position_seen <= '0;
      position_failed <= 1'b0;
      position_latest <= '0;
      position_timer <= '0;
    end else if (close) begin
      position_open <= 1'b0;
      position_seen <= '0;
      position_failed <= 1'b0;
      position_latest <= latest_next;
      position_timer <= '0;
    end else begin
      position_open <= keep_open || (|oh_seen);
      position_seen <= seen_next;
      position_failed <= failed_next;
      position_latest <= latest_next;
      position_timer <= (keep_open ? position_timer : 12'd0) + 12'd1;
    end
  end

  // Send a position only when the crossing is free, which it is unless
  // clk_tod is in reset
  // Blocks that the outgoing PLL takes after mode_b has changed close no
  // position of the new mode.
  assign sent = close && tod_valid && !rate_change && !local_busy && (stamped_from_b == mode_b);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag <= '0;
    end else if (sent) begin
      tag <= tag + 2'd1;
    end
  end

  // Hand the local latest to clk_tod
  logic        local_pulse;
  logic [61:0] local_word;
  logic        local_arriving;
  logic [61:0] local_arriving_word;

  held_data_sync #(
    .WIDTH(62),
    .REPEAT_AFTER_RESET(1'b0)
  ) u_local (
    .scan_enable(scan_enable),
    .src_clk(clk),
    .src_rst_n(rst_n),
    .src_load(sent),
    .src_data({mode_b, release_delay, tag, (seen_next == 4'hF) && !failed_next, latest_next}),
    .src_busy(local_busy),
    .dst_clk(clk_tod),
    .dst_rst_n(tod_rst_n),
    .dst_pulse(local_pulse),
    .dst_data(local_word),
    .dst_arriving(local_arriving),
    .arriving_data(local_arriving_word)
  );

  // Frame the first peer word in the capture cycle
  // The transmit register loads straight from the held word, one clk_tod
  // cycle ahead of the exchange, to keep the peer word within its bound.
  assign tx_send = local_arriving;
  assign tx_has_timestamp = local_arriving_word[48];
  assign tx_timestamp = local_arriving_word[47:0];
  assign tx_rate = local_arriving_word[61];

  // Pair with the sister on clk_tod
  logic         result_load;
  logic [103:0] result_word;
  logic         result_busy;

  epoch_exchange u_exchange (
    .scan_enable(scan_enable),
    .clk_tod(clk_tod),
    .rst_n(tod_rst_n),
    .rate_sel(rate_sel),
    .rx_reset(rx_reset),
    .local_pulse(local_pulse),
    .local_timestamp(local_word[47:0]),
    .local_has_timestamp(local_word[48]),
    .local_tag(local_word[50:49]),
    .local_delay(local_word[60:51]),
    .local_rate(local_word[61]),
    .rx_timestamp_valid(rx_timestamp_valid),
    .rx_timestamp(rx_timestamp),
    .rx_none(rx_none),
    .rx_rate(rx_rate),
    .rx_errors(rx_errors),
    .result_load(result_load),
    .result_data(result_word),
    .result_busy(result_busy)
  );

  held_data_sync #(
    .WIDTH(104),
    .REPEAT_AFTER_RESET(1'b0)
  ) u_result (
    .scan_enable(scan_enable),
    .src_clk(clk_tod),
    .src_rst_n(tod_rst_n),
    .src_load(result_load),
    .src_data(result_word),
    .src_busy(result_busy),
    .dst_clk(clk),
    .dst_rst_n(rst_n),
    .dst_pulse(result_pulse),
    .dst_data(result)
  );

  // Arm on the epoch of the position that closed last
  // Fields of the result: no epoch 103, valid 102, tag 101:100, epoch 99:52,
  // target 51:4, dropped peer words 3:0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peer_errors <= '0;
    end else begin
      peer_errors <= result_pulse ? result[3:0] : 4'd0;
    end
  end

  // Keep the last epoch for the status
  logic epoch_clk;

  clock_gate u_epoch_gate (
    .clk(clk),
    .enable((result_pulse && result[102]) || !rst_n),
    .test_enable(scan_enable),
    .gated_clk(epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    if (!rst_n) begin
      epoch <= '0;
    end else begin
      epoch <= result[99:52];
    end
  end

  // Stand in for a missing epoch with the previous one plus one period
  // Both units released the previous position at the same epoch, so both
  // take the same stand-in. A position reported without an epoch uses 4,092
  // ticks. When nothing came back, 8 more ticks keep the stand-in behind an
  // epoch that is still on its way.
  always_ff @(posedge clk) begin
    standin_low <= {1'b0, previous_epoch[23:0]} + 25'd4098 + {15'd0, release_delay};
    reported_low <= {1'b0, previous_epoch[23:0]} + 25'd4090 + {15'd0, release_delay};
    standin_high <= previous_epoch[47:24];
    standin_target <= {standin_high + {23'd0, standin_low[24]}, standin_low[23:0]};
    reported_target <= {standin_high + {23'd0, reported_low[24]}, reported_low[23:0]};
  end

  // Pick the target: the armed epoch, else a stand-in once aligned
  // The stand-in needs three cycles after a release to settle.
  always_comb begin
    if (armed) begin
      source = 2'd2;
    end else if (aligned && (step >= 3'd3)) begin
      source = missing ? 2'd3 : 2'd1;
    end else begin
      source = 2'd0;
    end
  end

  // Compare the time of day with the target in two stages
  // A comparison counts only when its target has not changed since. The
  // target is reached when the time of day minus the target, modulo 2^48, is
  // not negative, so releases go on through the wrap of the board count. The
  // high half is split into its sign, zero and half-range cases so that the
  // low half's borrow is applied after the registers.
  assign high_difference = tod[47:24] - release_target[47:24];

  always_ff @(posedge clk) begin
    if (!rst_n || !tod_valid) begin
      source_q <= '0;
      compared_source <= '0;
    end else begin
      source_q <= source;
      compared_source <= source_q;
    end
    if (armed) begin
      release_target <= target;
    end else if (missing) begin
      release_target <= reported_target;
    end else begin
      release_target <= standin_target;
    end
    high_ahead <= !high_difference[23];
    high_equal <= tod[47:24] == release_target[47:24];
    high_half <= (tod[47:24] ^ release_target[47:24]) == 24'h800000;
    low_reached <= tod[23:0] >= release_target[23:0];
  end

  assign reached = (source != 2'd0) && (source == source_q) && (source_q == compared_source)
                   && (low_reached ? high_ahead : ((high_ahead && !high_equal) || high_half));

  // Decide the release
  assign base_step = first ? BASE_STEP_FIRST : BASE_STEP_STEADY;
  assign settling = step <= (base_step + 3'd1);
  assign at_overhead = (remaining == '0) && !settling;
  assign stop = !enable || !tod_valid || !lock_all || rate_change || realign || (|overflow) || (|underrun)
                || (|marker_error);
  assign start_low = start_plus_one - {12'd0, lead};
  assign start_high = start_plus_two - {12'd0, lead};

  // Release up to two blocks that every lane holds
  // sum is F + r, so a block is free when the least written count is above it.
  assign more_one = remaining != '0;
  assign more_two = remaining[15:1] != '0;
  assign remaining_less_one = remaining - 16'd1;
  assign remaining_less_two = remaining - 16'd2;
  assign sum_plus_two_next = sum_plus_one + 17'd1;
  assign sum_plus_three_next = sum_plus_one + 17'd2;

  always_comb begin
    if (({1'b0, least} > sum_plus_one) && more_two) begin
      count = 2'd2;
    end else if (({1'b0, least} > sum) && more_one) begin
      count = 2'd1;
    end else begin
      count = 2'd0;
    end
  end

  always_comb begin
    case (count)
      2'd2: sum_plus_one_next = sum_plus_three_next;
      2'd1: sum_plus_one_next = sum_plus_two_next;
      default: sum_plus_one_next = sum_plus_one;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      release_count <= '0;
      release_oh <= 1'b0;
      flush <= 1'b0;
      expect_valid <= 1'b0;
      expect_tag <= '0;
      armed <= 1'b0;
      missing <= 1'b0;
      epoch_release <= 1'b0;
      step <= '0;
      first <= 1'b0;
      remaining <= '0;
      sum <= '0;
      sum_plus_one <= '0;
      leaving <= '0;
      position_epoch <= 1'b0;
      position_missed <= 1'b0;
      aligned_rise <= 1'b0;
      aligned_fall <= 1'b0;
    end else begin
      release_count <= 2'd0;
      release_oh <= 1'b0;
      flush <= 1'b0;
      position_epoch <= 1'b0;
      position_missed <= 1'b0;
      aligned_rise <= 1'b0;
      aligned_fall <= 1'b0;
      if (step != 3'd7) begin
        step <= step + 3'd1;
      end

      // Take the epoch of the expected position
      if (arm_load) begin
        armed <= 1'b1;
      end

      // Note a position that the clk_tod side reported without an epoch
      if (result_pulse && result[103] && expect_valid && (result[101:100] == expect_tag)) begin
        missing <= 1'b1;
      end

      if (aligned) begin
        if (stop || (reached && (remaining != '0))) begin
          aligned <= 1'b0;
          flush <= 1'b1;
          aligned_fall <= 1'b1;
          armed <= 1'b0;
          missing <= 1'b0;
          expect_valid <= 1'b0;
          leaving <= '0;
        end else if (at_overhead && reached) begin
          release_count <= 2'd1;
          release_oh <= 1'b1;
          remaining <= spacing - 16'd1;
          step <= '0;
          first <= 1'b0;
          epoch_release <= armed;
          armed <= 1'b0;
          missing <= 1'b0;
          expect_valid <= 1'b0;
          leaving <= {armed, !armed};
        end else if (!settling) begin
          release_count <= count;
          case (count)
            2'd2: remaining <= remaining_less_two;
            2'd1: remaining <= remaining_less_one;
            default: remaining <= remaining;
          endcase
          case (count)
            2'd2: sum <= sum_plus_two_next;
            2'd1: sum <= sum_plus_one;
            default: sum <= sum;
          endcase
          sum_plus_one <= sum_plus_one_next;
        end else if ((step == base_step + 3'd1) && epoch_release) begin
          sum <= start_low[17] || (start_low == '0) ? 17'd1 : start_low[16:0];
          sum_plus_one <= start_high[17] || (start_high[17:1] == '0) ? 17'd2 : start_high[16:0];
        end else if (step == base_step + 3'd1) begin
          sum <= start_plus_one[16:0];
          sum_plus_one <= start_plus_two[16:0];
        end
      end else if (reached) begin
        // Start on the armed position, or give it up when the unit cannot align
        // or a lane has lost the position's anchor
        armed <= 1'b0;
        missing <= 1'b0;
        expect_valid <= 1'b0;
        if (!stop && (&anchored)) begin
          aligned <= 1'b1;
          aligned_rise <= 1'b1;
          release_count <= 2'd1;
          release_oh <= 1'b1;
          remaining <= spacing - 16'd1;
          step <= '0;
          first <= 1'b1;
          epoch_release <= 1'b1;
          leaving <= 2'b10;
        end
      end

      // Count the release once no flush can stop it
      if (step == LEAVE_STEP) begin
        position_epoch <= leaving[1];
        position_missed <= leaving[0];
        leaving <= '0;
      end

      // Expect the epoch of each position that closes
      if (sent) begin
        expect_valid <= 1'b1;
        expect_tag <= tag;
        armed <= 1'b0;
        missing <= 1'b0;
      end

      // Forget timestamps and epochs on a time-of-day reload or a rate change
      if (!tod_valid || rate_change) begin
        expect_valid <= 1'b0;
        armed <= 1'b0;
        missing <= 1'b0;
      end
    end
  end

  // Keep the armed epoch and its target
  logic target_clk;

  assign arm_load = result_pulse && result[102] && expect_valid && (result[101:100] == expect_tag);

  clock_gate u_target_gate (
    .clk(clk),
    .enable(arm_load || !rst_n),
    .test_enable(scan_enable),
    .gated_clk(target_clk)
  );

  always_ff @(posedge target_clk) begin
    if (!rst_n) begin
      armed_epoch <= '0;
      target <= '0;
    end else begin
      armed_epoch <= result[99:52];
      target <= result[51:4];
    end
  end

  // Keep the epoch of each overhead release
  // A release that starts the alignment always has an epoch.
  logic previous_epoch_clk;

  assign overhead_release = reached && !stop && (aligned ? at_overhead : (&anchored));

  clock_gate u_previous_epoch_gate (
    .clk(clk),
    .enable(overhead_release || !rst_n),
    .test_enable(scan_enable),
    .gated_clk(previous_epoch_clk)
  );

  always_ff @(posedge previous_epoch_clk) begin
    if (!rst_n) begin
      previous_epoch <= '0;
    end else if (armed || !aligned) begin
      previous_epoch <= armed_epoch;
    end else if (missing) begin
      previous_epoch <= previous_epoch + 48'd4092;
    end else begin
      previous_epoch <= previous_epoch + 48'd4100;
    end
  end

  // Register the start offsets of the mode
  // This keeps the spacing mux out of the start sums below. mode_b changes
  // one cycle after rate_change has dropped the alignment, so the offsets
  // have settled long before the next position uses them.
  logic [17:0] offset_plus_one;
  logic [17:0] offset_plus_two;

  always_ff @(posedge clk) begin
    offset_plus_one <= 18'd1 - {2'b00, spacing};
    offset_plus_two <= 18'd2 - {2'b00, spacing};
  end

  // Take the start of the next position from the least written count
  // In steady state the count still belongs to the previous position, which
  // keeps counting one spacing past the new overhead block. After a stand-in
  // F is kept, and sum still holds F + N from the end of the last position.
  logic start_clk;

  clock_gate u_start_gate (
    .clk(clk),
    .enable(aligned && (step == base_step)),
    .test_enable(scan_enable),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (first) begin
      start_plus_one <= {2'b00, least} + 18'd1;
      start_plus_two <= {2'b00, least} + 18'd2;
    end else if (!epoch_release) begin
      start_plus_one <= {1'b0, sum} + offset_plus_one;
      start_plus_two <= {1'b0, sum} + offset_plus_two;
    end else begin
      start_plus_one <= {2'b00, least} + offset_plus_one;
      start_plus_two <= {2'b00, least} + offset_plus_two;
    end
  end

  // Pass error injection to the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject <= '0;
      inject_double <= 1'b0;
      inject_position <= '0;
    end else begin
      inject <= inject_arm ? inject_mask : 4'd0;
      inject_double <= inject_pair;
      inject_position <= inject_bit;
    end
  end

`ifndef SYNTHESIS
  // Check the decision protocol
  // step is 0 in the cycle in which an overhead release is on the outputs.
  // rst_n is a register copy of the core reset, so at power-up it holds its
  // start value until the first edge, although the core reset is already
  // asserted. The checks therefore wait until these registers have taken a
  // reset.
  bit reset_taken = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_taken <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_taken) release_count <= 2'd2);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_taken) !release_oh || (release_count == 2'd1));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_taken) !release_oh || (step == 3'd0));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_taken)
                   release_oh || (release_count == 2'd0) || (step >= 3'd2));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_taken) !flush || (release_count == 2'd0));
`endif

endmodule
