// PHY lane

module phy_lane #(
  parameter int STAGING_DEPTH = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_enable,
  input  logic [131:0] ing_block,
  input  logic [1:0]   ing_valid,
  output logic [131:0] egr_block,
  output logic [1:0]   egr_valid,
  input  logic         edge_from_b,
  input  logic [47:0]  tod,
  input  logic         tod_valid,
  input  logic         write_slot,
  output logic         oh_seen,
  output logic         oh_crc_ok,
  output logic [47:0]  oh_timestamp,
  output logic [1:0]   crc_errors,
  output logic         lock,
  output logic [15:0]  written,
  output logic [10:0]  fill_level,
  output logic         anchored,
  output logic         overflow,
  output logic         underrun,
  output logic         marker_error,
  output logic         corrected,
  output logic         uncorrectable,
  input  logic [1:0]   release_count,
  input  logic         release_oh,
  input  logic         flush,
  input  logic         inject,
  input  logic         inject_double,
  input  logic [8:0]   inject_position,
  output logic         inject_pending
);

  // Register the core reset beside each unit
  // Every functional flop then takes its reset from a nearby register
  // instead of one net across the die, at the cost of one core cycle on
  // assertion and release. The copies are kept, because synthesis would
  // otherwise merge them back into one register.
  logic ingress_rst_n;
  logic write_rst_n;
  logic buffer_rst_n;
  logic read_rst_n;
  logic egress_rst_n;

  (* keep *) always_ff @(posedge clk) begin
    ingress_rst_n <= rst_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    write_rst_n <= rst_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    buffer_rst_n <= rst_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    read_rst_n <= rst_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    egress_rst_n <= rst_n;
  end

  // Bypass the port's reset register in test mode
  // The port then takes the first scan cycle after the release, as it did
  // when the reset synchronizer alone was bypassed. Functional modes keep
  // the registered reset, so the port and the stages behind it leave reset
  // in the same cycle.
  logic port_rst_n;

  assign port_rst_n = test_mode ? rst_n : ingress_rst_n;

  // Ingress
  logic [131:0] block;
  logic [1:0]   block_valid;
  logic [1:0]   block_marker;

  ingress_port u_ingress (
    .clk(clk),
    .port_rst_n(port_rst_n),
    .rst_n(ingress_rst_n),
    .scan_enable(scan_enable),
    .ing_block(ing_block),
    .ing_valid(ing_valid),
    .edge_from_b(edge_from_b),
    .tod(tod),
    .tod_valid(tod_valid),
    .block(block),
    .block_valid(block_valid),
    .block_marker(block_marker),
    .oh_seen(oh_seen),
    .oh_crc_ok(oh_crc_ok),
    .oh_timestamp(oh_timestamp),
    .crc_errors(crc_errors),
    .lock(lock)
  );

  // Write side
  logic         staging_pop;
  logic         staging_valid;
  logic [287:0] staging_word;
  logic [3:0]   staging_marker;

  write_gearbox #(
    .STAGING_DEPTH(STAGING_DEPTH)
  ) u_write (
    .clk(clk),
    .rst_n(write_rst_n),
    .scan_enable(scan_enable),
    .block(block),
    .block_valid(block_valid),
    .block_marker(block_marker),
    .inject(inject),
    .inject_double(inject_double),
    .inject_position(inject_position),
    .inject_pending(inject_pending),
    .staging_pop(staging_pop),
    .staging_valid(staging_valid),
    .staging_word(staging_word),
    .staging_marker(staging_marker)
  );

  // Predict the slot from the last phase, since the phase toggles every
  // cycle. The shared wire then ends on one flop instead of the staging
  // enables, and the lane still alternates writes and reads.
  logic phase;
  logic slot_write;

  always_ff @(posedge clk) begin
    phase <= write_slot;
  end

  assign slot_write = !phase;

  // Buffer and read schedule
  logic [287:0] read_data;
  logic         read_issued;
  logic         read_counted;
  logic         read_overhead;
  logic [1:0]   decision_count;
  logic         decision_overhead;
  logic [1:0]   decision_offset;
  logic         decision_new_first;
  logic         decision_straddle;

  phy_buffer u_buffer (
    .clk(clk),
    .rst_n(buffer_rst_n),
    .write_slot(slot_write),
    .staging_valid(staging_valid),
    .staging_word(staging_word),
    .staging_marker(staging_marker),
    .staging_pop(staging_pop),
    .release_count(release_count),
    .release_oh(release_oh),
    .flush(flush),
    .read_data(read_data),
    .read_issued(read_issued),
    .read_counted(read_counted),
    .read_overhead(read_overhead),
    .decision_count(decision_count),
    .decision_overhead(decision_overhead),
    .decision_offset(decision_offset),
    .decision_new_first(decision_new_first),
    .decision_straddle(decision_straddle),
    .written(written),
    .fill_level(fill_level),
    .anchored(anchored),
    .overflow(overflow),
    .underrun(underrun)
  );

  // Read correction and staging
  logic [1:0]   select_count;
  logic         select_overhead;
  logic         select_new_first;
  logic         select_straddle;
  logic [7:0]   first_select;
  logic [7:0]   second_select;
  logic [1:0]   select_valid;
  logic         overhead_select;
  logic [267:0] current_word;
  logic [267:0] next_word;

  read_correct #(
    .STAGING_DEPTH(STAGING_DEPTH)
  ) u_read (
    .clk(clk),
    .rst_n(read_rst_n),
    .scan_enable(scan_enable),
    .flush(flush),
    .read_data(read_data),
    .read_issued(read_issued),
    .read_counted(read_counted),
    .decision_count(decision_count),
    .decision_overhead(decision_overhead),
    .decision_offset(decision_offset),
    .decision_new_first(decision_new_first),
    .decision_straddle(decision_straddle),
    .select_count(select_count),
    .select_overhead(select_overhead),
    .select_new_first(select_new_first),
    .select_straddle(select_straddle),
    .first_select(first_select),
    .second_select(second_select),
    .select_valid(select_valid),
    .overhead_select(overhead_select),
    .current_word(current_word),
    .next_word(next_word),
    .corrected(corrected),
    .uncorrectable(uncorrectable)
  );

  // Egress
  egress_gearbox u_egress (
    .clk(clk),
    .rst_n(egress_rst_n),
    .first_select(first_select),
    .second_select(second_select),
    .select_valid(select_valid),
    .overhead_select(overhead_select),
    .current_word(current_word),
    .next_word(next_word),
    .egr_block(egr_block),
    .egr_valid(egr_valid),
    .marker_error(marker_error)
  );

`ifndef SYNTHESIS
  // Check the latency of every read and the overhead read
  //
  // Reads deliver their words in issue order, so a ring of issue cycles is
  // matched against the selects that take a first block from a new word.
  // The checker samples read_issued one edge after the address register
  // and the select record one edge before the egress port register, so a
  // latency L shows as a difference of L - 2.
  localparam int RING = 8;

  int unsigned cycle;
  int unsigned issue_cycle [RING];
  logic        issue_overhead [RING];
  int unsigned ring_head;
  int unsigned ring_tail;
  int unsigned last_cycle;
  logic        last_overhead;

  // read_rst_n holds its start value until the first edge at power-up, so
  // the checker stays in reset until the copy has been seen low.
  bit          reset_taken = 1'b0;

  always @(posedge clk) begin
    if (!read_rst_n) begin
      reset_taken <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    int unsigned head;
    int unsigned latency;
    logic        overhead;
    head = ring_head;
    latency = 0;
    overhead = last_overhead;
    if (!read_rst_n || !reset_taken) begin
      cycle <= 0;
      ring_head <= 0;
      ring_tail <= 0;
      last_cycle <= 0;
      last_overhead <= 1'b0;
    end else begin
      cycle <= cycle + 1;
      if (select_count != 2'd0 && (select_new_first || select_straddle)) begin
        assert (head != ring_tail)
          else $error("phy_lane: a block is taken from a word that was never read");
        latency = cycle - issue_cycle[head % RING] + 2;
        assert (latency == 6 || latency == 7)
          else $error("phy_lane: read latency %0d cycles", latency);
        overhead = issue_overhead[head % RING];
        last_cycle <= issue_cycle[head % RING];
        last_overhead <= overhead;
        head = head + 1;
      end
      if (select_count != 2'd0 && select_overhead) begin
        latency = cycle - ((select_new_first || select_straddle) ? issue_cycle[(head - 1) % RING]
                                                                   : last_cycle) + 2;
        assert (overhead)
          else $error("phy_lane: overhead block delivered without a read of its own");
        assert (latency == 6 || latency == 7)
          else $error("phy_lane: overhead block %0d cycles after its read", latency);
        assert (select_count == 2'd1)
          else $error("phy_lane: overhead block released with a second block");
      end
      if (flush) begin
        ring_head <= ring_tail;
      end else begin
        ring_head <= head;
        if (read_issued) begin
          issue_cycle[ring_tail % RING] <= cycle;
          issue_overhead[ring_tail % RING] <= read_overhead;
          ring_tail <= ring_tail + 1;
        end
      end
    end
  end
`endif

endmodule
