// Overhead CRC-16 partial sums

module crc16_check (
  input  logic [63:0] payload,
  output logic [15:0] early_sum,
  output logic [15:0] late_sum
);

  // Return which of the 48 covered bits feed CRC bit
  function automatic logic [47:0] crc_mask(input logic [3:0] bit_index);
    logic [47:0] mask;
    logic [15:0] crc;
    logic        feedback;
    mask = '0;
    for (int source = 0; source < 48; source++) begin
      crc = '0;
      for (int step = 0; step < 48; step++) begin
        feedback = crc[15] ^ (step == source);
        crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
      end
      mask[source] = crc[bit_index];
    end
    return mask;
  endfunction

  logic [47:0] covered;

  // Shift in block bit 2 first
  assign covered = payload[47:0];

  // Split each tree into two partial sums
  for (genvar k = 0; k < 16; k++) begin : g_crc
    localparam logic [47:0] MASK = crc_mask(4'(k));
    assign early_sum[k] = ^(covered[23:0] & MASK[23:0]) ^ payload[48 + k];
    assign late_sum[k] = ^(covered[47:24] & MASK[47:24]);
  end

endmodule
