// Peer link transmit and receive

module peer_link (
  input  logic        scan_enable,
  input  logic        clk_tod,
  input  logic        tod_rst_n,
  input  logic        test_mode,
  input  logic        tx_send,
  input  logic        tx_has_timestamp,
  input  logic [47:0] tx_timestamp,
  input  logic        tx_rate,
  output logic [31:0] ptx_data,
  output logic        ptx_valid,
  output logic        clk_ptx,
  input  logic        clk_prx,
  input  logic        prx_rst_n,
  input  logic [31:0] prx_data,
  input  logic        prx_valid,
  output logic        rx_reset,
  output logic        rx_timestamp_valid,
  output logic [47:0] rx_timestamp,
  output logic        rx_none,
  output logic        rx_rate,
  output logic [1:0]  rx_errors
);

  logic        second_pending;
  logic        second_load;
  logic [23:0] second_half;
  logic        second_rate;

  logic [31:0] prx_data_q;
  logic        malformed;
  logic        prx_valid_q;
  logic        prx_in_tod_rst_n;
  logic        read_rst_n;
  logic        read_in_prx_rst_n;
  logic        write_rst_n;
  logic        word_valid;
  logic [27:0] word;
  logic        word_rate;
  logic        have_high;
  logic [23:0] high_half;
  logic        high_rate;
  logic [1:0]  word_type;
  logic        dropped_high;
  logic        high_stale;
  logic        starts_pair;
  logic [1:0]  high_age;
  logic        dropped_word;

  // Frame the local latest into two words
  // Bit 29 of every word carries the mode of the position.
  assign second_load = !second_pending && tx_send && tx_has_timestamp;

  always_ff @(posedge clk_tod) begin
    if (!tod_rst_n) begin
      ptx_data <= '0;
      ptx_valid <= 1'b0;
      second_pending <= 1'b0;
    end else if (second_pending) begin
      ptx_data <= {2'b10, second_rate, 5'd0, second_half};
      ptx_valid <= 1'b1;
      second_pending <= 1'b0;
    end else if (tx_send && tx_has_timestamp) begin
      ptx_data <= {2'b01, tx_rate, 5'd0, tx_timestamp[47:24]};
      ptx_valid <= 1'b1;
      second_pending <= 1'b1;
    end else if (tx_send) begin
      ptx_data <= {2'b11, tx_rate, 29'd0};
      ptx_valid <= 1'b1;
    end else begin
      ptx_data <= '0;
      ptx_valid <= 1'b0;
    end
  end

  // Keep the second half of the timestamp
  logic second_half_clk;

  clock_gate u_second_half_gate (
    .clk(clk_tod),
    .enable(second_load || !tod_rst_n),
    .test_enable(scan_enable),
    .gated_clk(second_half_clk)
  );

  always_ff @(posedge second_half_clk) begin
    if (!tod_rst_n) begin
      second_half <= '0;
      second_rate <= 1'b0;
    end else begin
      second_half <= tx_timestamp[23:0];
      second_rate <= tx_rate;
    end
  end

  // Forward clk_tod with the data
  clock_buffer u_ptx_clock (
    .clk_in(clk_tod),
    .clk_out(clk_ptx)
  );

  // Capture the receive port
  always_ff @(posedge clk_prx) begin
    prx_data_q <= prx_data;
  end

  always_ff @(posedge clk_prx) begin
    if (!write_rst_n) begin
      prx_valid_q <= 1'b0;
    end else begin
      prx_valid_q <= prx_valid;
    end
  end

  // Couple the two FIFO resets
  // Each side's reset reaches the other through a synchronizer, and the
  // writer is released only after the reader, so both pointers restart
  // together.
  reset_sync u_prx_in_tod (
    .clk(clk_tod),
    .rst_in_n(prx_rst_n),
    .test_mode(test_mode),
    .rst_out_n(prx_in_tod_rst_n)
  );

  assign read_rst_n = tod_rst_n & prx_in_tod_rst_n;

  reset_sync u_read_in_prx (
    .clk(clk_prx),
    .rst_in_n(read_rst_n),
    .test_mode(test_mode),
    .rst_out_n(read_in_prx_rst_n)
  );

  assign write_rst_n = prx_rst_n & read_in_prx_rst_n;

  // Mark a word whose reserved bits are not 0
  assign malformed = prx_data_q[28:24] != 5'd0;

  peer_fifo #(
    .WIDTH(28)
  ) u_fifo (
    .scan_enable(scan_enable),
    .clk_write(clk_prx),
    .write_rst_n(write_rst_n),
    .write_valid(prx_valid_q),
    .write_data({prx_data_q[29], malformed, prx_data_q[31:30], prx_data_q[23:0]}),
    .clk_read(clk_tod),
    .read_rst_n(read_rst_n),
    .read_valid(word_valid),
    .read_data(word),
    .read_take(1'b1)
  );

  // Pair a 2'b01 word with the 2'b10 word that follows it
  // A malformed word counts as a word that is never sent
  assign word_type = word[26] ? 2'b00 : word[25:24];
  assign word_rate = word[27];
  assign dropped_high = (word_valid && have_high && (word_type != 2'b10)) || high_stale;
  assign dropped_word = word_valid && ((word_type == 2'b00) || ((word_type == 2'b10) && !have_high));

  // Give up on a lone 2'b01 word after four idle cycles
  // The sender always follows it in the next cycle, so anything longer is a
  // broken pair, and the position is reported without an epoch at once
  // instead of waiting for the silent-sister stand-in.
  assign high_stale = have_high && !word_valid && (high_age == 2'd3);

  // A new 2'b01 word drops the one before it but starts a pair of its own,
  // so the drop is only counted and the position keeps waiting for the pair.
  assign starts_pair = word_valid && (word_type == 2'b01);

  always_ff @(posedge clk_tod) begin
    if (!read_rst_n || word_valid || !have_high) begin
      high_age <= '0;
    end else begin
      high_age <= high_age + 2'd1;
    end
  end

  always_ff @(posedge clk_tod) begin
    if (!read_rst_n) begin
      have_high <= 1'b0;
      rx_timestamp_valid <= 1'b0;
      rx_none <= 1'b0;
      rx_rate <= 1'b0;
      rx_errors <= '0;
    end else begin
      rx_timestamp_valid <= word_valid && (word_type == 2'b10) && have_high;
      rx_none <= (word_valid && (word_type == 2'b11)) || (dropped_high && !starts_pair);
      rx_rate <= (word_valid && (word_type == 2'b11)) ? word_rate : high_rate;
      rx_errors <= {1'b0, dropped_high} + {1'b0, dropped_word};
      if (high_stale) begin
        have_high <= 1'b0;
      end
      if (word_valid) begin
        have_high <= word_type == 2'b01;
      end
    end
  end

  // Keep the halves of the received timestamp
  // A pair and a lone 2'b01 word take the mode of their 2'b01 word, which is
  // the word before the one that completes them.
  logic rx_timestamp_clk;

  clock_gate u_rx_timestamp_gate (
    .clk(clk_tod),
    .enable(word_valid || !read_rst_n),
    .test_enable(scan_enable),
    .gated_clk(rx_timestamp_clk)
  );

  always_ff @(posedge rx_timestamp_clk) begin
    if (!read_rst_n) begin
      high_half <= '0;
      high_rate <= 1'b0;
      rx_timestamp <= '0;
    end else begin
      high_half <= word[23:0];
      high_rate <= word_rate;
      rx_timestamp <= {high_half, word[23:0]};
    end
  end

  assign rx_reset = !read_rst_n;

endmodule
