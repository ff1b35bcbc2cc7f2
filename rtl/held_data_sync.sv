// Held data crossing with request and acknowledge

module held_data_sync #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit               REPEAT_AFTER_RESET = 1'b1
) (
  input  logic             scan_enable,
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_load,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_pulse,
  output logic             dst_taken,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_arriving,
  output logic [WIDTH-1:0] arriving_data
);

  // Gate groups of at least this many flip-flops
  localparam int GATE_WIDTH = 16;

  logic             request;
  logic             held_valid;
  logic [WIDTH-1:0] held;
  logic             held_load;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             request_seen;
  logic             take;
  logic             deliver;
  logic             dst_data_load;

  // Toggle the request and mark the held word
  assign held_load = src_rst_n && src_load && !src_busy;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request <= 1'b0;
      held_valid <= 1'b0;
    end else if (held_load) begin
      request <= ~request;
      held_valid <= 1'b1;
    end
  end

  // Hold the word
  // held has no reset and loads only outside the source reset, so a reset of
  // the source alone never changes a word that the destination may be taking.
  if (WIDTH >= GATE_WIDTH) begin : gen_held_gate
    logic held_clk;

    clock_gate u_held_gate (
      .clk(src_clk),
      .enable(held_load),
      .test_enable(scan_enable),
      .gated_clk(held_clk)
    );

    always_ff @(posedge held_clk) begin
      held <= src_data;
    end
  end else begin : gen_held_mux
    always_ff @(posedge src_clk) begin
      if (held_load) begin
        held <= src_data;
      end
    end
  end

  sync_cell u_acknowledge_sync (
    .clk(src_clk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // Wait while the destination is in reset when the word is repeated
  // The acknowledge follows the request in flight during that reset and would
  // otherwise read as taken, so the source would load again during the reset
  // and could change the word just as the first edge after it takes the word.
  if (REPEAT_AFTER_RESET) begin : gen_reset_wait
    logic destination_reset_seen;

    sync_cell u_destination_reset_sync (
      .clk(src_clk),
      .d(!dst_rst_n),
      .q(destination_reset_seen)
    );

    assign src_busy = (request ^ acknowledge_seen) || destination_reset_seen;
  end else begin : gen_no_reset_wait
    assign src_busy = request ^ acknowledge_seen;
  end

  sync_cell u_request_sync (
    .clk(dst_clk),
    .d(request),
    .q(request_seen)
  );

  // Deliver only a word that was loaded since the source reset
  // held_valid is read only in the capture cycle, when held is stable. A
  // request that a source reset toggled finds it clear and is dropped.
  assign take = request_seen ^ acknowledge;
  assign deliver = take && held_valid;

  // Offer the word in the capture cycle, to a register in dst_clk only
  assign dst_arriving = dst_rst_n && deliver;
  assign arriving_data = held;

  // Return each request edge as the acknowledge
  // With REPEAT_AFTER_RESET the acknowledge is kept opposite to the request
  // in reset, so the held word is delivered again when the reset ends, and
  // the source waits while it sees the reset. Without it, words sent during
  // the reset are acknowledged and dropped. dst_taken marks every request
  // taken, whether its word was delivered or dropped.
  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      acknowledge <= REPEAT_AFTER_RESET ? ~request_seen : request_seen;
      dst_pulse <= 1'b0;
      dst_taken <= 1'b0;
    end else begin
      dst_pulse <= deliver;
      dst_taken <= take;
      if (take) begin
        acknowledge <= request_seen;
      end
    end
  end

  // Capture the delivered word
  assign dst_data_load = deliver || !dst_rst_n;

  if (WIDTH >= GATE_WIDTH) begin : gen_dst_data_gate
    logic dst_data_clk;

    clock_gate u_dst_data_gate (
      .clk(dst_clk),
      .enable(dst_data_load),
      .test_enable(scan_enable),
      .gated_clk(dst_data_clk)
    );

    always_ff @(posedge dst_data_clk) begin
      if (!dst_rst_n) begin
        dst_data <= RESET_VALUE;
      end else begin
        dst_data <= held;
      end
    end
  end else begin : gen_dst_data_mux
    always_ff @(posedge dst_clk) begin
      if (!dst_rst_n) begin
        dst_data <= RESET_VALUE;
      end else if (deliver) begin
        dst_data <= held;
      end
    end
  end

endmodule
