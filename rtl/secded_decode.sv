// SEC-DED syndrome and correction

module secded_decode (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         flush,
  input  logic         word_valid,
  input  logic         word_count,
  input  logic [287:0] word,
  output logic         corrected_valid,
  output logic [267:0] corrected_data,
  output logic         corrected,
  output logic         uncorrectable
);

  // Return the code position of data bit index
  function automatic int data_position(input int index);
    int count;
    int result;
    count = 0;
    result = 0;
    for (int position = 3; position < 288; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          result = position;
        end
        count++;
      end
    end
    return result;
  endfunction

  // Build the stored-word mask of each syndrome bit
  function automatic logic [287:0] syndrome_mask(input int check);
    logic [287:0] mask;
    int position;
    mask = '0;
    for (int index = 0; index < 278; index++) begin
      position = data_position(index);
      mask[index] = position[check];
    end
    mask[278 + check] = 1'b1;
    return mask;
  endfunction

  logic [8:0]   syndrome;
  logic         parity;
  logic [8:0]   syndrome_q;
  logic         parity_q;
  logic [267:0] data_q;
  logic         valid_q;
  logic         count_q;

  // Compute syndrome and overall parity
  for (genvar j = 0; j < 9; j++) begin : g_syndrome
    localparam logic [287:0] MASK = syndrome_mask(j);
    assign syndrome[j] = ^(word & MASK);
  end

  assign parity = ^word;

  // Register syndrome with the word
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    syndrome_q <= syndrome;
    parity_q <= parity;
    data_q <= word[267:0];
    count_q <= word_count;
  end

  // Decode the syndrome in three-bit groups
  logic [7:0] group_low;
  logic [7:0] group_mid;
  logic [7:0] group_high;
  logic       single;
  logic       in_range;
  logic [267:0] flip;

  always_comb begin
    group_low = 8'b1 << syndrome_q[2:0];
    group_mid = 8'b1 << syndrome_q[5:3];
    group_high = 8'b1 << syndrome_q[8:6];
  end

  // Positions above 287 name no stored bit
  assign in_range = !syndrome_q[8] || (syndrome_q[7:5] == 3'b000);
  assign single = parity_q && in_range;

  for (genvar i = 0; i < 268; i++) begin : g_flip
    localparam int POSITION = data_position(i);
    assign flip[i] = single && group_low[POSITION % 8] && group_mid[(POSITION / 8) % 8]
                     && group_high[POSITION / 64];
  end

  // Correct the word and flag errors
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      corrected_valid <= 1'b0;
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      corrected_valid <= valid_q;
      corrected <= valid_q && count_q && single;
      uncorrectable <= valid_q && count_q && (parity_q ? !in_range : (syndrome_q != 9'd0));
    end
  end

  logic corrected_clk;

  clock_gate u_corrected_data_gate (
    .clk(clk),
    .enable(valid_q),
    .test_enable(scan_enable),
    .gated_clk(corrected_clk)
  );

  always_ff @(posedge corrected_clk) begin
    corrected_data <= data_q ^ flip;
  end

endmodule
