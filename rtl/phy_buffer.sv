// PHY buffer, pointers and read schedule

module phy_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_slot,
  input  logic         staging_valid,
  input  logic [287:0] staging_word,
  input  logic [3:0]   staging_marker,
  output logic         staging_pop,
  input  logic [1:0]   release_count,
  input  logic         release_oh,
  input  logic         flush,
  output logic [287:0] read_data,
  output logic         read_issued,
  output logic         read_counted,
  output logic         read_overhead,
  output logic [1:0]   decision_count,
  output logic         decision_overhead,
  output logic [1:0]   decision_offset,
  output logic         decision_new_first,
  output logic         decision_straddle,
  output logic [15:0]  written,
  output logic [10:0]  fill_level,
  output logic         anchored,
  output logic         overflow,
  output logic         underrun
);

  // Pointers carry a wrap bit above the 256 words, blocks below them
  logic [8:0]  write_word;
  logic        anchor_valid;
  logic [10:0] anchor;
  logic [15:0] anchor_written;
  logic        aligned;
  logic [10:0] release_pointer;

  // Write at write edges
  logic       write_now;
  logic       new_anchor;
  logic [1:0] new_offset;

  assign write_now = write_slot && staging_valid;
  assign staging_pop = write_now;
  assign new_anchor = write_now && (staging_marker != 4'b0000);

  // Take the latest marker of the word, which is where the locator counts from
  always_comb begin
    new_offset = 2'd0;
    for (int j = 0; j < 4; j++) begin
      if (staging_marker[j]) begin
        new_offset = 2'(j);
      end
    end
  end

  // Decide which release needs a new word
  logic [10:0] start;
  logic [1:0]  offset;
  logic        active;
  logic        new_first;
  logic        straddle;
  logic        need_read;
  logic [7:0]  read_word;
  logic        read_now;
  logic        merged;
  logic        counted;
  logic        deferred_valid;
  logic [7:0]  deferred_word;
  logic        deferred_counted;
  logic        deferred_overhead;
  logic        issue;
  logic [7:0]  issue_word;

  assign start = release_oh ? anchor : release_pointer;
  assign offset = start[1:0];
  assign active = !flush && release_count != 2'd0;
  assign new_first = active && (release_oh || offset == 2'd0);
  assign straddle = active && !release_oh && release_count == 2'd2 && offset == 2'd3;
  assign need_read = new_first || straddle;

  always_comb begin
    if (release_oh || offset == 2'd0) begin
      read_word = start[9:2];
    end else begin
      read_word = start[9:2] + 8'd1;
    end
  end

  // A deferred read meets an overhead read only when the overhead block
  // shares the deferred word, so one read serves both.
  assign merged = need_read && deferred_valid;
  assign read_now = need_read && !write_slot;

  // Skip the error count when the overhead read repeats a word read before
  assign counted = !(release_oh && aligned && release_pointer == anchor && anchor[1:0] != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      deferred_valid <= 1'b0;
    end else begin
      deferred_valid <= need_read && write_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (need_read && write_slot) begin
      deferred_word <= read_word;
      deferred_counted <= counted;
      deferred_overhead <= release_oh;
    end
  end

  assign issue = read_now || (deferred_valid && !flush);
  assign issue_word = read_now ? read_word : deferred_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_counted <= 1'b0;
      read_overhead <= 1'b0;
    end else begin
      read_issued <= issue;
      read_counted <= merged ? deferred_counted : (read_now ? counted : deferred_counted);
      read_overhead <= read_now ? release_oh : deferred_overhead;
    end
  end

  // Record the decision for the read path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_count <= 2'd0;
      decision_overhead <= 1'b0;
      decision_offset <= 2'd0;
      decision_new_first <= 1'b0;
      decision_straddle <= 1'b0;
    end else begin
      decision_count <= active ? release_count : 2'd0;
      decision_overhead <= active && release_oh;
      decision_offset <= offset;
      decision_new_first <= new_first && !merged;
      decision_straddle <= straddle;
    end
  end

  // Advance pointers
  logic [10:0] release_end;
  logic [10:0] written_end;
  logic [10:0] shortfall;
  logic        checked;
  logic [10:0] oldest;
  logic        holding;
  logic        buffer_full;
  logic [8:0]  anchor_distance;
  logic [8:0]  distance_next;

  assign release_end = start + {9'd0, release_count};
  assign written_end = {write_word, 2'b00};
  assign shortfall = release_pointer - written_end;
  assign holding = aligned || anchor_valid;
  assign oldest = aligned ? release_pointer : anchor;
  assign buffer_full = 9'(write_word - oldest[10:2]) >= 9'd256;

  // Report the anchor as held only while it survives its release
  // A release decided now reads the anchor's word after at most one more
  // write, so the anchor must stay below 256 words behind after that write.
  assign anchor_distance = write_word - anchor[10:2];
  assign distance_next = anchor_distance + {8'd0, write_now};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_word <= 9'd0;
      anchor_valid <= 1'b0;
      anchor <= 11'd0;
      anchor_written <= 16'd0;
      aligned <= 1'b0;
      release_pointer <= 11'd0;
      written <= 16'd0;
      fill_level <= 11'd0;
      overflow <= 1'b0;
      underrun <= 1'b0;
      checked <= 1'b0;
      anchored <= 1'b0;
    end else begin
      if (write_now) begin
        write_word <= write_word + 9'd1;
      end

      // Keep the newest anchor; an overwritten one is lost
      if (new_anchor) begin
        anchor_valid <= 1'b1;
        anchor <= {write_word, new_offset};
        anchor_written <= 16'd4 - {14'd0, new_offset};
      end else if (!flush && release_oh) begin
        anchor_valid <= 1'b0;
      end else if (write_now && !aligned && buffer_full) begin
        anchor_valid <= 1'b0;
      end else if (write_now) begin
        anchor_written <= anchor_written + 16'd4;
      end

      if (flush) begin
        aligned <= 1'b0;
        written <= 16'd0;
      end else if (release_oh) begin
        aligned <= 1'b1;
        release_pointer <= release_end;
        written <= anchor_written + (write_now ? 16'd4 : 16'd0);
      end else begin
        release_pointer <= release_end;
        if (aligned && write_now) begin
          written <= written + 16'd4;
        end
      end

      anchored <= new_anchor || (anchor_valid && (flush || !release_oh) && !distance_next[8]);
      fill_level <= holding ? written_end - oldest : 11'd0;
      overflow <= write_now && holding && buffer_full;

      // Check a release against the written blocks one cycle later
      checked <= active && !release_oh;
      underrun <= checked && aligned && shortfall != 11'd0 && !shortfall[10];
    end
  end

`ifndef SYNTHESIS
  // Check that only an overhead read of the same word meets a deferred read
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
      assert (!merged || (release_oh && read_word == deferred_word))
        else $error("phy_buffer: two reads need the same read slot");
    end
  end
`endif

  // Payload and control macros
  sram_256x256 u_payload (
    .clk(clk),
    .rst_n(rst_n),
    .write_slot(write_slot),
    .write_enable(write_now),
    .write_address(write_word[7:0]),
    .write_data(staging_word[255:0]),
    .read_enable(issue),
    .read_address(issue_word),
    .read_data(read_data[255:0])
  );

  sram_256x32 u_control (
    .clk(clk),
    .rst_n(rst_n),
    .write_slot(write_slot),
    .write_enable(write_now),
    .write_address(write_word[7:0]),
    .write_data(staging_word[287:256]),
    .read_enable(issue),
    .read_address(issue_word),
    .read_data(read_data[287:256])
  );

endmodule
