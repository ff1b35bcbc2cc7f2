// Word staging FIFO

module staging_fifo #(
  parameter int WIDTH = 288,
  parameter int ENTRIES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [WIDTH-1:0] entry [ENTRIES];
  logic [ENTRIES-1:0] occupied;
  logic [ENTRIES-1:0] shifted;
  logic [ENTRIES-1:0] target;

  // Find the free entry after the pop
  assign shifted = pop ? occupied >> 1 : occupied;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_target
    if (i == 0) begin : g_first
      assign target[i] = push && !shifted[0];
    end else begin : g_rest
      assign target[i] = push && shifted[i - 1] && !shifted[i];
    end
  end

  // Shift on pop and fill on push
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      occupied <= '0;
    end else begin
      occupied <= shifted | target;
    end
  end

  // Gate each entry on its own fill or shift
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic             load;
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_enable),
      .gated_clk(entry_clk)
    );

    if (i + 1 < ENTRIES) begin : g_shift
      assign load = target[i] || pop;

      always_ff @(posedge entry_clk) begin
        if (target[i]) begin
          stored <= push_data;
        end else begin
          stored <= entry[i + 1];
        end
      end
    end else begin : g_last
      assign load = target[i];

      always_ff @(posedge entry_clk) begin
        stored <= push_data;
      end
    end

    assign entry[i] = stored;
  end

`ifndef SYNTHESIS
  // Check that every push finds a free entry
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
    if (rst_n && reset_taken && !flush) begin
      assert (!push || (target != '0))
        else $error("staging_fifo: push into a full FIFO");
    end
  end
`endif

  assign head_valid = occupied[0];
  assign head_data = entry[0];

endmodule
