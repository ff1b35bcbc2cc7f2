// Write gearbox, encoder and write staging

module write_gearbox #(
  parameter int STAGING_DEPTH = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic [131:0] block,
  input  logic [1:0]   block_valid,
  input  logic [1:0]   block_marker,
  input  logic         inject,
  input  logic         inject_double,
  input  logic [8:0]   inject_position,
  output logic         inject_pending,
  input  logic         staging_pop,
  output logic         staging_valid,
  output logic [287:0] staging_word,
  output logic [3:0]   staging_marker
);

  // Slot layout: marker, sync header, payload
  logic [66:0] incoming [2];

  for (genvar i = 0; i < 2; i++) begin : g_incoming
    assign incoming[i] = {block_marker[i], block[66*i +: 2], block[66*i + 2 +: 64]};
  end

  // Collect blocks until a word is complete
  logic [1:0]  fill;
  logic [1:0]  count;
  logic        complete;
  logic [66:0] slot [3];
  logic [66:0] part [4];

  assign count = {1'b0, block_valid[0]} + {1'b0, block_valid[1]};
  assign complete = (fill == 2'd3 && count != 2'd0) || (fill == 2'd2 && count == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 2'd0;
    end else begin
      fill <= fill + count;
    end
  end

  // Gate each slot on the block that lands in it
  // Only the second block of a completing pair carries over, into slot 0.
  for (genvar j = 0; j < 3; j++) begin : g_slot
    logic        take_first;
    logic        take_second;
    logic        slot_clk;
    logic [66:0] held;

    assign take_first = !complete && count != 2'd0 && fill == 2'(j);

    if (j == 0) begin : g_carry
      assign take_second = complete && fill == 2'd3 && count == 2'd2;
    end else begin : g_pair
      assign take_second = !complete && count == 2'd2 && fill + 2'd1 == 2'(j);
    end

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(take_first || take_second),
      .test_enable(scan_enable),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      held <= take_first ? incoming[0] : incoming[1];
    end

    assign slot[j] = held;
  end

  for (genvar j = 0; j < 4; j++) begin : g_part
    if (j < 3) begin : g_held
      assign part[j] = (fill > 2'(j)) ? slot[j] : (fill == 2'(j)) ? incoming[0] : incoming[1];
    end else begin : g_last
      assign part[j] = (fill == 2'd3) ? incoming[0] : incoming[1];
    end
  end

  // Register the complete word in stored layout
  logic         word_valid;
  logic [267:0] word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= complete;
    end
  end

  logic word_clk;

  clock_gate u_word_gate (
    .clk(clk),
    .enable(complete),
    .test_enable(scan_enable),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    for (int j = 0; j < 4; j++) begin
      word[64*j +: 64] <= part[j][63:0];
      word[256 + 2*j +: 2] <= part[j][65:64];
      word[264 + j] <= part[j][66];
    end
  end

  // Encode
  logic [287:0] encoded;

  secded_encode u_encode (
    .data(word),
    .word(encoded)
  );

  // Hold an armed injection until the next word, with its bit position
  // decoded in three groups
  // A new arm loads when none is held or in the cycle that applies the one
  // held, so that it is never merged into an injection still pending.
  logic       armed;
  logic       applied;
  logic       arm_load;
  logic       armed_double;
  logic [7:0] low_group;
  logic [7:0] middle_group;
  logic [4:0] high_group;

  assign applied = armed && word_valid;
  assign arm_load = inject && (!armed || word_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (arm_load) begin
      armed <= 1'b1;
    end else if (applied) begin
      armed <= 1'b0;
    end
  end

  assign inject_pending = armed;

  // Clear the high group with the injection, so no bit matches while disarmed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_group <= 5'd0;
    end else if (arm_load) begin
      high_group <= (inject_position[8:6] > 3'd4) ? 5'd0 : 5'b1 << inject_position[8:6];
    end else if (applied) begin
      high_group <= 5'd0;
    end
  end

  // Gate the data-only injection registers
  logic injection_clk;

  clock_gate u_injection_gate (
    .clk(clk),
    .enable(arm_load),
    .test_enable(scan_enable),
    .gated_clk(injection_clk)
  );

  always_ff @(posedge injection_clk) begin
    armed_double <= inject_double;
    low_group <= 8'b1 << inject_position[2:0];
    middle_group <= 8'b1 << inject_position[5:3];
  end

  // Flip bit P, and bit P+1 modulo 288 for a double error
  logic [287:0] hit;
  logic [287:0] flip;

  for (genvar k = 0; k < 288; k++) begin : g_flip
    assign hit[k] = low_group[k % 8] && middle_group[(k / 8) % 8] && high_group[k / 64];
    assign flip[k] = hit[k] || (armed_double && hit[(k + 287) % 288]);
  end

  // Stage the word with its markers, which bypass the injection
  logic [291:0] staged;

  staging_fifo #(
    .WIDTH(292),
    .ENTRIES(STAGING_DEPTH)
  ) u_staging (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .flush(1'b0),
    .push(word_valid),
    .push_data({word[267:264], encoded ^ flip}),
    .pop(staging_pop),
    .head_valid(staging_valid),
    .head_data(staged)
  );

  assign staging_word = staged[287:0];
  assign staging_marker = staged[291:288];

endmodule
