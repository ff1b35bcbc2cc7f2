// Read correction and read staging

module read_correct #(
  parameter int STAGING_DEPTH = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         flush,
  input  logic [287:0] read_data,
  input  logic         read_issued,
  input  logic         read_counted,
  input  logic [1:0]   decision_count,
  input  logic         decision_overhead,
  input  logic [1:0]   decision_offset,
  input  logic         decision_new_first,
  input  logic         decision_straddle,
  output logic [1:0]   select_count,
  output logic         select_overhead,
  output logic         select_new_first,
  output logic         select_straddle,
  output logic [7:0]   first_select,
  output logic [7:0]   second_select,
  output logic [1:0]   select_valid,
  output logic         overhead_select,
  output logic [267:0] current_word,
  output logic [267:0] next_word,
  output logic         corrected,
  output logic         uncorrectable
);

  // Follow the macro read edge
  logic macro_valid;
  logic macro_counted;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      macro_valid <= 1'b0;
    end else begin
      macro_valid <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    macro_counted <= read_counted;
  end

  // SRAM output register, kept free of logic because the macro output
  // arrives late in its cycle
  logic         output_valid;
  logic         output_counted;
  logic [287:0] output_word;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    output_counted <= macro_counted;
    output_word <= read_data;
  end

  // Syndrome and correction
  logic         word_valid;
  logic [267:0] word;

  secded_decode u_decode (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .flush(flush),
    .word_valid(output_valid),
    .word_count(output_counted),
    .word(output_word),
    .corrected_valid(word_valid),
    .corrected_data(word),
    .corrected(corrected),
    .uncorrectable(uncorrectable)
  );

  // Delay each decision to the block select
  localparam int STAGES = 5;

  logic [STAGES-1:0][6:0] decision;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      decision <= '0;
    end else begin
      decision <= {decision[STAGES-2:0], decision_count, decision_overhead, decision_offset,
                   decision_new_first, decision_straddle};
    end
  end

  logic [1:0] select_offset;

  assign {select_count, select_overhead, select_offset, select_new_first, select_straddle} =
         decision[STAGES-1];

  // Decode the block select one stage early
  // Bits 3:0 pick a block of entry 0 and bits 7:4 a block of the next word.
  // The egress then needs only an AND-OR of registered one-hot selects,
  // which keeps the wide select off the decision pipeline.
  logic [1:0] coming_count;
  logic       coming_overhead;
  logic [1:0] coming_offset;
  logic       coming_new_first;
  logic       coming_straddle;
  logic [2:0] coming_first;
  logic [2:0] coming_second;
  logic       advance;

  assign {coming_count, coming_overhead, coming_offset, coming_new_first, coming_straddle} =
         decision[STAGES-2];
  assign coming_first = {coming_new_first, coming_offset};
  assign coming_second = {coming_new_first || coming_straddle, coming_offset + 2'd1};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      first_select <= '0;
      second_select <= '0;
      select_valid <= 2'b00;
      overhead_select <= 1'b0;
      advance <= 1'b0;
    end else begin
      first_select <= (coming_count != 2'd0) ? 8'(1) << coming_first : 8'd0;
      second_select <= (coming_count == 2'd2) ? 8'(1) << coming_second : 8'd0;
      select_valid <= {coming_count == 2'd2, coming_count != 2'd0};
      overhead_select <= coming_count != 2'd0 && coming_overhead;
      advance <= coming_count != 2'd0 && (coming_new_first || coming_straddle);
    end
  end

  // A release that takes its first block from a new word moves it into entry 0
  logic current_clk;

  clock_gate u_current_word_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_enable),
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_word <= next_word;
  end

  // Hold the corrected word until it advances or moves on
  logic         corrected_full;
  logic         corrected_held;
  logic         taken;
  logic         waiting_valid;
  logic [267:0] waiting_word;
  logic         move;

  assign corrected_full = word_valid || corrected_held;
  assign taken = advance && !waiting_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      corrected_held <= 1'b0;
    end else begin
      corrected_held <= corrected_full && !taken && !move;
    end
  end

  if (STAGING_DEPTH > 1) begin : g_queue
    // Move a waiting word out of the corrected word register
    staging_fifo #(
      .WIDTH(268),
      .ENTRIES(STAGING_DEPTH - 1)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_enable(scan_enable),
      .flush(flush),
      .push(move),
      .push_data(word),
      .pop(advance && waiting_valid),
      .head_valid(waiting_valid),
      .head_data(waiting_word)
    );

    assign move = corrected_full && !taken;
  end else begin : g_direct
    assign waiting_valid = 1'b0;
    assign waiting_word = word;
    assign move = 1'b0;
  end

  assign next_word = waiting_valid ? waiting_word : word;

`ifndef SYNTHESIS
  // Check that no corrected word is overwritten before it is used
  // rst_n is a register copy of the core reset, so at power-up it holds its
  // start value until the first edge, although the core reset is already
  // asserted. The check therefore waits until these registers have taken a
  // reset.
  bit reset_taken = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_taken <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_taken) begin
      assert (!(word_valid && corrected_held))
        else $error("read_correct: corrected word overwritten while waiting");
    end
  end
`endif

endmodule
