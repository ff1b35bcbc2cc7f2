// Epoch exchange with the sister chip

module epoch_exchange (
  input  logic         scan_enable,
  input  logic         clk_tod,
  input  logic         rst_n,
  input  logic         rate_sel,
  input  logic         rx_reset,
  input  logic         local_pulse,
  input  logic [47:0]  local_timestamp,
  input  logic         local_has_timestamp,
  input  logic [1:0]   local_tag,
  input  logic         local_rate,
  input  logic [9:0]   local_delay,
  input  logic         rx_timestamp_valid,
  input  logic [47:0]  rx_timestamp,
  input  logic         rx_none,
  input  logic         rx_rate,
  input  logic [1:0]   rx_errors,
  output logic         result_load,
  output logic [103:0] result_data,
  input  logic         result_busy
);

  localparam logic [9:0] AGE_LIMIT = 10'd1023;

  logic        local_valid;
  logic        local_timed;
  logic [47:0] local_latest;
  logic [47:0] local_target;
  logic [1:0]  local_position;
  logic [9:0]  local_age;
  logic [10:0] delay_less_two;
  logic [10:0] local_delay_less_two;
  logic        sister_valid;
  logic        sister_none;
  logic [47:0] sister_latest;
  logic [9:0]  sister_age;

  logic        rate_seen;
  logic        rate_held;
  logic        rate_change;
  logic        sister_old;
  logic        local_arrives;
  logic        sister_arrives;
  logic        candidate_valid;
  logic        candidate_none;
  logic [47:0] candidate_latest;
  logic [47:0] difference;
  logic        near;
  logic        local_later;
  logic [47:0] candidate_target;
  logic        pair;
  logic        pair_epoch;
  logic        pair_far;
  logic        taken;
  logic [97:0]  epoch_word;

  logic        missing_now;
  logic [1:0]  missing_tag_now;
  logic        missing_pending;
  logic [1:0]  missing_tag;

  logic [3:0]   errors;
  logic [4:0]   errors_sum;
  logic         send_errors;

  // Drop the words of the old rate
  // At a rate change both units drop every position that is not yet paired,
  // so that no word of the old rate pairs with one of the new rate. Each
  // local word and each sister word carries the rate of its position, and a
  // word of another rate than the one seen here is dropped. The synchronizer
  // here sees the change before any position of the new rate can reach
  // clk_tod, which takes the clock mux's handover, the ingress stages and the
  // local crossing.
  sync_cell u_rate_sync (
    .clk(clk_tod),
    .d(rate_sel),
    .q(rate_seen)
  );

  // The change is not gated with the reset, which every register that it
  // clears takes first. In shift the reset comes straight from its port, and
  // through the change it reached the pairing logic, whose depth then set
  // that port's 888.8 ps bound. The two flip-flops follow rate_sel through
  // the reset, so no change is left over when it ends.
  always_ff @(posedge clk_tod) begin
    rate_held <= rate_seen;
  end

  assign rate_change = rate_seen != rate_held;
  assign sister_old = rate_change || (rx_rate != rate_seen);

  // Offer the sister word that arrives now ahead of the stored one
  assign local_arrives = local_pulse && (local_rate == rate_seen);
  assign sister_arrives = (rx_timestamp_valid || rx_none) && !sister_old;
  assign candidate_valid = sister_arrives || sister_valid;
  assign candidate_none = sister_arrives ? rx_none : sister_none;
  assign candidate_latest = sister_arrives ? rx_timestamp : sister_latest;

  // Compare the two timestamps modulo 2^48
  // Pairs must be less than 2,048 ticks apart. The difference is read as
  // signed, so a pair on either side of the time-of-day wrap still compares.
  assign difference = local_latest - candidate_latest;
  assign near = (difference[47:11] == '0) || ((difference[47:11] == '1) && (difference[10:0] != '0));
  assign local_later = !difference[47];
  assign candidate_target = candidate_latest + {{37{delay_less_two[10]}}, delay_less_two};

  // An epoch stays in the two records until the crossing takes it
  // A position sent without a timestamp still takes the sister word that
  // answers it and gives no epoch. Left alone, that word would pair with the
  // next local latest when it comes within 1,024 ticks (a restarted lock).
  assign pair = local_valid && candidate_valid && !rate_change;
  assign pair_epoch = pair && local_timed && !candidate_none && near;
  assign taken = pair_epoch ? result_load : pair;
  assign pair_far = pair && local_timed && !candidate_none && !near;

  assign epoch_word = local_later ? {local_position, local_latest, local_target}
                                  : {local_position, candidate_latest, candidate_target};

  // Keep the local latest
  // The delay travels with it, so both targets use the value of this position.
  assign local_delay_less_two = {1'b0, local_delay} - 11'd2;

  logic local_clk;

  clock_gate u_local_gate (
    .clk(clk_tod),
    .enable(local_pulse || rx_reset || !rst_n),
    .test_enable(scan_enable),
    .gated_clk(local_clk)
  );

  always_ff @(posedge local_clk) begin
    if (!rst_n || rx_reset) begin
      local_timed <= 1'b0;
      local_latest <= '0;
      local_target <= '0;
      local_position <= '0;
      delay_less_two <= 11'h7FE;
    end else begin
      local_timed <= local_has_timestamp;
      local_latest <= local_timestamp;
      local_target <= local_timestamp + {{37{local_delay_less_two[10]}}, local_delay_less_two};
      local_position <= local_tag;
      delay_less_two <= local_delay_less_two;
    end
  end

  always_ff @(posedge clk_tod) begin
    if (!rst_n || rx_reset) begin
      local_valid <= 1'b0;
      local_age <= '0;
    end else if (local_arrives) begin
      local_valid <= 1'b1;
      local_age <= '0;
    end else if (rate_change) begin
      local_valid <= 1'b0;
      local_age <= '0;
    end else begin
      if (taken) begin
        local_valid <= 1'b0;
      end else if (local_age == AGE_LIMIT) begin
        local_valid <= 1'b0;
      end
      if (local_age != AGE_LIMIT) begin
        local_age <= local_age + 10'd1;
      end
    end
  end

  // Keep the sister latest until it pairs, ages out or is replaced
  // The word also loads when it pairs at once, which leaves it invalid and
  // unread, so the load enable does not wait for the comparison.
  logic sister_clk;

  clock_gate u_sister_gate (
    .clk(clk_tod),
    .enable(sister_arrives || rx_reset || !rst_n),
    .test_enable(scan_enable),
    .gated_clk(sister_clk)
  );

  always_ff @(posedge sister_clk) begin
    if (!rst_n || rx_reset) begin
      sister_none <= 1'b0;
      sister_latest <= '0;
    end else begin
      sister_none <= rx_none;
      sister_latest <= rx_timestamp;
    end
  end

  always_ff @(posedge clk_tod) begin
    if (!rst_n || rx_reset || rate_change) begin
      sister_valid <= 1'b0;
      sister_age <= '0;
    end else begin
      if (taken) begin
        sister_valid <= 1'b0;
      end else if (sister_arrives) begin
        sister_valid <= 1'b1;
      end else if (sister_age == AGE_LIMIT) begin
        sister_valid <= 1'b0;
      end
      if (sister_arrives) begin
        sister_age <= '0;
      end else if (sister_age != AGE_LIMIT) begin
        sister_age <= sister_age + 10'd1;
      end
    end
  end

  // Report a position that can have no epoch
  // A local set without a timestamp, a 2'b11 sister word, a pair too far apart
  // and a peer-link reset that drops the local latest are known at once, so
  // clk_core can take the earlier stand-in.
  always_comb begin
    missing_now = 1'b0;
    missing_tag_now = local_position;
    if (local_arrives) begin
      missing_now = !local_has_timestamp || rx_reset;
      missing_tag_now = local_tag;
    end else if (rx_reset) begin
      missing_now = local_valid && local_timed;
    end else begin
      missing_now = pair && local_timed && (candidate_none || !near);
    end
  end

  always_ff @(posedge clk_tod) begin
    if (!rst_n) begin
      missing_pending <= 1'b0;
      missing_tag <= '0;
    end else if (missing_now) begin
      missing_pending <= 1'b1;
      missing_tag <= missing_tag_now;
    end else if (result_load && !pair_epoch) begin
      missing_pending <= 1'b0;
    end
  end

  // Send each epoch or report to clk_core with the dropped peer words
  // Error counts wait while a local latest is open, to keep the channel
  // free for its epoch.
  assign send_errors = (errors != '0) && !(local_valid && local_timed);
  assign result_load = !result_busy && (pair_epoch || missing_pending || send_errors);

  always_comb begin
    if (pair_epoch) begin
      result_data = {2'b01, epoch_word, errors};
    end else if (missing_pending) begin
      result_data = {2'b10, missing_tag, 96'd0, errors};
    end else begin
      result_data = {2'b00, 98'd0, errors};
    end
  end
  assign errors_sum = {1'b0, result_load ? 4'd0 : errors} + {3'd0, rx_errors};

  always_ff @(posedge clk_tod) begin
    if (!rst_n) begin
      errors <= '0;
    end else begin
      errors <= errors_sum[4] ? 4'hF : errors_sum[3:0];
    end
  end

endmodule
