`timescale 1ns/1ps
// Held-data crossing monitor

module held_monitor #(
  parameter int INDEX = 0,
  parameter int WIDTH = 8
) (
  input logic             src_clk,
  input logic             dst_clk,
  input logic             src_reset_n,
  input logic             request,
  input logic [WIDTH-1:0] held,
  input logic             dst_pulse,
  input logic [WIDTH-1:0] dst_data,
  input logic [WIDTH-1:0] mask,
  input logic             judging
);

  logic [WIDTH-1:0] expected;
  logic [WIDTH-1:0] taken;
  bit               expected_valid = 0;
  int               loads = 0;
  int               captures = 0;
  int               captures_of [1024];
  int               failures = 0;
  realtime          load_time = 0.0;
  logic             reset_before;
  logic             request_before;

  function automatic string name();
    case (INDEX)
      0: return "local";
      1: return "result";
      default: return "snapshot";
    endcase
  endfunction

  // Sample the source in its low phase, where its registers are stable
  // The bench changes the reset ports only just after a rising edge.
  always @(negedge src_clk) begin
    reset_before = src_reset_n;
    request_before = request;
  end

  // Take the held word at each request that is not a reset
  always @(posedge src_clk) begin
    #0.1;
    if (reset_before === 1'b1 && request !== request_before) begin
      expected = held & mask;
      if (^expected === 1'bx) begin
        failures++;
        $display("[%0.3f ns] ERROR %s: the held word is unknown at the request: %h", $realtime, name(), expected);
      end
      expected_valid = 1;
      loads++;
      load_time = $realtime;
      captures_of[loads % 1024] = 0;
    end
  end

  // Compare every word that the destination takes with the held word
  always @(posedge dst_clk) begin
    #0.1;
    if (dst_pulse === 1'b1 && judging) begin
      if (!expected_valid) begin
        failures++;
        $display("[%0.3f ns] ERROR %s: the destination took %h with no request made", $realtime, name(),
                 dst_data & mask);
      end else if ((dst_data & mask) !== expected) begin
        failures++;
        $display("[%0.3f ns] ERROR %s: the destination took %h, the word held at the request is %h",
                 $realtime, name(), dst_data & mask, expected);
      end else begin
        taken = expected;
        captures++;
        captures_of[loads % 1024]++;
      end
    end
  end

endmodule
