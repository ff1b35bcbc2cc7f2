// Peer receive FIFO

module peer_fifo #(
  parameter int WIDTH = 26
) (
  input  logic             scan_enable,
  input  logic             clk_write,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  input  logic             clk_read,
  input  logic             read_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_take
);

  logic [WIDTH-1:0] entry [8];
  logic [3:0]       write_pointer;
  logic [3:0]       write_next;
  logic [3:0]       write_gray;
  logic [3:0]       write_gray_next;
  logic [3:0]       write_gray_seen;
  logic [3:0]       read_pointer;
  logic [3:0]       read_next;
  logic [3:0]       read_gray;
  logic [3:0]       read_gray_next;
  logic [3:0]       read_gray_seen;
  logic             full;
  logic             empty;

  // Write side
  assign full = write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]};
  assign write_next = write_pointer + 4'd1;

  gray_encode #(
    .WIDTH(4)
  ) u_write_gray (
    .binary(write_next),
    .gray(write_gray_next)
  );

  // Write each entry, through its own gate when it is wide
  for (genvar i = 0; i < 8; i++) begin : gen_entry
    logic             entry_load;
    logic [WIDTH-1:0] word;

    assign entry_load = write_valid && !full && (write_pointer[2:0] == i);

    if (WIDTH >= 16) begin : gen_gate
      logic entry_clk;

      clock_gate u_entry_gate (
        .clk(clk_write),
        .enable(entry_load),
        .test_enable(scan_enable),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= write_data;
      end
    end else begin : gen_mux
      always_ff @(posedge clk_write) begin
        if (entry_load) begin
          word <= write_data;
        end
      end
    end

    assign entry[i] = word;
  end

  always_ff @(posedge clk_write) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_valid && !full) begin
      write_pointer <= write_next;
      write_gray <= write_gray_next;
    end
  end

  sync_cell #(
    .WIDTH(4)
  ) u_read_gray_sync (
    .clk(clk_write),
    .d(read_gray),
    .q(read_gray_seen)
  );

  // Read side
  assign empty = read_gray == write_gray_seen;
  assign read_next = read_pointer + 4'd1;
  assign read_valid = !empty;
  assign read_data = entry[read_pointer[2:0]];

  gray_encode #(
    .WIDTH(4)
  ) u_read_gray (
    .binary(read_next),
    .gray(read_gray_next)
  );

  always_ff @(posedge clk_read) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_take && !empty) begin
      read_pointer <= read_next;
      read_gray <= read_gray_next;
    end
  end

  sync_cell #(
    .WIDTH(4)
  ) u_write_gray_sync (
    .clk(clk_read),
    .d(write_gray),
    .q(write_gray_seen)
  );

endmodule
