`timescale 1ns/1ps
// Held-data crossing monitor

module held_monitor #(
  parameter int INDEX = 0,
  parameter int WIDTH = 8,
  parameter bit REPEATED = 1'b0
) (
  input logic             src_clk,
  input logic             dst_clk,
  input logic             src_reset_n,
  input logic             request,
  input logic [WIDTH-1:0] held,
  input logic             dst_pulse,
  input logic [WIDTH-1:0] dst_data,
  input logic [WIDTH-1:0] mask,
  input logic             dst_reset_n,
  input logic             action,
  input logic             judging
);

  // A load in the first source edges of a destination reset is allowed,
  // because the source sees that reset only through a synchronizer.
  localparam int SEEING_EDGES = 3;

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
      2: return "snapshot";
      3: return "configuration";
      default: return "offset";
    endcase
  endfunction

  // Sample the source in its low phase, where its registers are stable
  // The bench changes the reset ports only just after a rising edge.
  always @(negedge src_clk) begin
    reset_before = src_reset_n;
    request_before = request;
  end

  // Take the held word at each request that is not a reset
  realtime                 load_edge = 0.0;
  logic [SEEING_EDGES-1:0] destination_reset_edges = '0;
  int                      held_at_reset = 0;
  bit                      reset_held_noted = 0;

  always @(posedge src_clk) begin
    logic destination_reset_now;
    realtime edge_time;
    destination_reset_now = dst_reset_n !== 1'b1;
    edge_time = $realtime;
    #0.1;
    if (reset_before === 1'b1 && request !== request_before) begin
      expected = held & mask;
      if (^expected === 1'bx) begin
        failures++;
        $display("[%0.3f ns] ERROR %s: the held word is unknown at the request: %h", $realtime, name(), expected);
      end
      if (REPEATED && judging && (&destination_reset_edges)) begin
        failures++;
        $display("[%0.3f ns] ERROR %s: the source loaded %h while the destination was in reset", $realtime, name(),
                 expected);
      end
      expected_valid = 1;
      loads++;
      load_time = $realtime;
      load_edge = edge_time;
      captures_of[loads % 1024] = 0;
    end

    // Note the word held once the source can see the destination reset
    if (&destination_reset_edges) begin
      if (!reset_held_noted)
        held_at_reset = loads;
      reset_held_noted = 1;
    end else begin
      reset_held_noted = 0;
    end
    destination_reset_edges = {destination_reset_edges[SEEING_EDGES-2:0], destination_reset_now};
  end

  // Compare every word that the destination takes with the held word
  realtime destination_edge = 0.0;
  realtime destination_period = 0.0;
  bit      after_reset = 0;
  bit      quiet_wanted = 0;
  int      last_taken = 0;

  always @(posedge dst_clk) begin
    realtime edge_time;
    logic in_reset;
    edge_time = $realtime;
    in_reset = dst_reset_n !== 1'b1;
    destination_period = edge_time - destination_edge;
    destination_edge = edge_time;
    #0.1;

    // Require no action one cycle after a repeat or a second take
    if (REPEATED && quiet_wanted && action === 1'b1) begin
      failures++;
      $display("[%0.3f ns] ERROR %s: a repeated word acted", $realtime, name());
    end
    quiet_wanted = 0;
    if (in_reset)
      after_reset = 1;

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

      // Take a word only once it was stable for a destination cycle, and
      // take the word held at a destination reset first after it, once
      if (REPEATED) begin
        if (edge_time - load_edge < destination_period - 0.001) begin
          failures++;
          $display("[%0.3f ns] ERROR %s: the destination took a word %0.0f ps after its load", $realtime, name(),
                   1000.0 * (edge_time - load_edge));
        end
        if (after_reset) begin
          if (loads != held_at_reset) begin
            failures++;
            $display("[%0.3f ns] ERROR %s: the first word taken after the destination reset is load %0d, the word held at the reset is load %0d",
                     $realtime, name(), loads, held_at_reset);
          end
          quiet_wanted = 1;
        end else if (loads == last_taken) begin
          failures++;
          $display("[%0.3f ns] ERROR %s: load %0d was taken a second time", $realtime, name(), loads);
          quiet_wanted = 1;
        end
        after_reset = 0;
        last_taken = loads;
      end
    end else if (dst_pulse === 1'b1) begin
      after_reset = 0;
      last_taken = loads;
    end
  end

endmodule
