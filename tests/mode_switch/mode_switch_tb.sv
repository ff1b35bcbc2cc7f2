`timescale 1ns/100fs
// Mode switch testbench

`ifndef CLOCK_PROBE
`define CLOCK_PROBE u_dut.u_clock_reset.clk_core
`endif

module mode_switch_tb;

  localparam int SPACING_A = 20461;
  localparam int SPACING_B = 10231;
  localparam real FLOOR_NS = 0.44;
  localparam real REALIGN_LIMIT_US = 26.2;
  localparam real MIN_MUX_DELAY_NS = 0.01;
  localparam real FOLLOW_LAG_NS = 0.5;
  localparam real EGRESS_SPREAD_NS = 0.005;

  // Run options
  string   case_name = "clean";
  int      ppm = 100;
  real     switch_ns = 20000.0;
  real     first_new_ns = 3000.0;
  real     limit_ns = 70000.0;
  int      new_positions_wanted = 2;
  bit      from_b = 0;
  real     skew_step_ns = 150.0;
  bit      continuous = 0;
  bit      place_switch = 0;
  real     old_expected_ns = 0.0;
  string   stop_at_switch = "";
  real     reset_ns = 160.0;
  real     restart_ns = -1.0;
  bit      sister = 0;
  real     sister_lead_ns = 0.0;
  real     sister_new_lead_ns = 0.0;
  real     sister_link_ns = 0.0;
  real     sister_switch_lag_ns = 0.0;
  real     tod_reset_ns = -1.0;
  string   skews = "";
  real     switch_in_position_ns = 0.0;
  bit      place_in_position = 0;
  bit      check_epoch = 0;
  bit      read_fill_level = 0;
  bit      first_position = 0;
  bit      follow_to_end = 0;
  int      release_delay = 48;
  bit      new_streams_placed = 0;
  longint  old_block_position = 0;
  bit      set_release_delay = 0;
  bit      peer_mode_bit = 1;
  real     new_start_ns = 0.0;
  bit      old_block_at_switch = 0;
  bit      new_block_at_first_edge = 0;

  // Clocks, resets and static inputs
  logic clk_pll_a = 1'b0;
  logic clk_pll_b = 1'b0;
  logic clk_tod = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_other_n = 1'b0;
  logic rst_tod_pulse_n = 1'b1;
  logic rate_sel = 1'b0;
  logic [47:0] tod_count = 48'h0000_89AB_0000;
  logic pll_a_run = 1'b1;
  logic pll_a_level = 1'b0;
  logic pll_b_run = 1'b1;
  logic pll_b_level = 1'b0;
  realtime pll_a_rise = 0.0;
  realtime pll_a_fall = 0.0;
  realtime pll_b_rise = 0.0;
  realtime pll_b_fall = 0.0;

  // Ports
  logic [131:0] ing_block [4];
  logic [1:0]   ing_valid [4];
  logic [131:0] egr_block [4];
  logic [1:0]   egr_valid [4];
  logic [31:0]  ptx_data;
  logic         ptx_valid;
  logic         clk_ptx;
  logic [31:0]  prx_data;
  logic         prx_valid;
  logic         clk_prx;
  logic [31:0]  link_data;
  logic         link_valid;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [3:0]   pstrb = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         clk_core;

  // Far end and checker state
  // Stream 0 is the mode before the switch, stream 1 the mode after it.
  real     skew_ns [4];
  real     start_ns = 1000.0;
  real     slot_ns [2];
  longint  new_offset [4];
  longint  next_index [4][2];
  longint  expected [4];
  bit      in_new [4];
  bit      started [4];
  int      errors = 0;
  realtime last_edge = -1.0;
  realtime last_rise = 0.0;
  realtime measure_from = 1.0e12;
  bit      pulse_only = 0;
  real     min_high = 1.0e9;
  real     min_low = 1.0e9;
  realtime min_high_at = 0.0;
  realtime min_low_at = 0.0;
  real     min_after_switch = 1.0e9;
  realtime min_after_switch_at = 0.0;
  int      short_pulses = 0;
  real     mux_delay_old = -1.0;
  real     mux_delay_new = -1.0;
  int      old_positions = 0;
  int      new_positions = 0;
  realtime realigned_at = -1.0;
  realtime check_new_from = -1.0;
  int      new_edges_checked = 0;
  bit      switched = 0;
  int      core_edges = 0;

  // Counts of the checks that run to the end
  realtime follow_last_rise = -1.0;
  int      follow_errors = 0;
  int      follow_edges = 0;
  int      egress_errors = 0;
  int      egress_changes = 0;
  real     egress_lag = 0.0;
  int      fill_reads = 0;
  int      fill_errors = 0;
  int      stream_errors = 0;
  longint  since_old [4];
  realtime old_expected_at [4];
  realtime first_new_at [4];

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("[%0.3f ns] ERROR %s", $realtime, text);
  endfunction

  // Report a total at the end even past the cap on messages
  function automatic void fail_total(string text);
    errors++;
    $display("[%0.3f ns] ERROR %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
    $fflush;
  endfunction

  // Stop a netlist run at once if the mux path has no delay. A run without
  // the SDF delays measures nothing about the netlist, and Icarus reads a
  // file whose delays are zero, or that names no cell of the mux, without a
  // complaint.
  function automatic void check_delays_annotated(input real delay);
`ifdef SDF_FILE
    if (delay < MIN_MUX_DELAY_NS) begin
      $display("[%0.3f ns] ERROR the mux delay is %0.4f ns, so the SDF delays were not annotated", $realtime,
               delay);
      $display("RESULT mode_switch %s delays_not_annotated", case_name);
      $display("mode_switch %s: FAIL, no SDF delays on the mux path", case_name);
      $fatal(1, "mode_switch %s failed", case_name);
    end
`endif
  endfunction

  // CRC-16 x^16+x^12+x^5+1 over bits 49:2, bit 2 first
  function automatic logic [15:0] overhead_crc(input logic [65:0] b);
    logic [15:0] crc;
    logic feedback;
    crc = '0;
    for (int i = 2; i <= 49; i++) begin
      feedback = crc[15] ^ b[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // Name the modes and PLLs of the two streams
  function automatic bit stream_is_b(input bit s);
    return s ^ from_b;
  endfunction

  function automatic string mode_name(input bit s);
    return stream_is_b(s) ? "B" : "A";
  endfunction

  function automatic int spacing(input bit s);
    return stream_is_b(s) ? SPACING_B : SPACING_A;
  endfunction

  function automatic realtime pll_rise(input bit s);
    return stream_is_b(s) ? pll_b_rise : pll_a_rise;
  endfunction

  function automatic realtime pll_fall(input bit s);
    return stream_is_b(s) ? pll_b_fall : pll_a_fall;
  endfunction

  function automatic real pll_period(input bit s);
    return stream_is_b(s) ? 1.6 : 0.8888;
  endfunction

  // Old-mode blocks count from the far end's start, new-mode blocks from
  // the switch, with the first new overhead block first_new_ns after it
  function automatic bit is_overhead_index(input int p, input bit s, input longint index);
    if (s)
      return index >= new_offset[p] && (index - new_offset[p]) % spacing(1) == 0;
    return index % spacing(0) == 0;
  endfunction

  function automatic logic [65:0] make_block(input int p, input bit s, input longint index);
    logic [65:0] b;
    if (is_overhead_index(p, s, index)) begin
      b = '0;
      b[1:0] = 2'b10;
      b[9:2] = 8'h4B;
      b[13:10] = 4'h5;
      b[44:14] = s ? 31'((index - new_offset[p]) / spacing(1)) : 31'(index / spacing(0));
      b[45] = stream_is_b(s);
      b[49:46] = 4'(p);
      b[65:50] = overhead_crc(b);
    end else begin
      b = {stream_is_b(s) ? 4'hB : 4'hA, 4'(p), 24'(index), 32'(index) * 32'h9E3779B1, 2'b01};
    end
    return b;
  endfunction

  function automatic bit is_overhead(input logic [65:0] b);
    return b[1:0] == 2'b10 && b[9:2] == 8'h4B && b[13:10] == 4'h5;
  endfunction

  // A continuous far end runs every PHY on through the switch without a
  // pause and keeps the skew in the offsets of its new overhead blocks.
  // Otherwise the new streams start new_start_ns after the switch.
  function automatic real arrival(input int p, input bit s, input longint index);
    if (s)
      return switch_ns + new_start_ns + real'(index) * slot_ns[1] + (continuous ? 0.0 : skew_ns[p]);
    return start_ns + real'(index) * slot_ns[0] + skew_ns[p];
  endfunction

  function automatic real latest_overhead(input bit s, input longint k);
    real latest;
    real t;
    latest = 0.0;
    for (int p = 0; p < 4; p++) begin
      t = arrival(p, s, s ? new_offset[p] + k * spacing(1) : k * spacing(0));
      if (t > latest)
        latest = t;
    end
    return latest;
  endfunction

  // PLL A stops at the chosen level when pll_a_run falls
  initial begin
    for (longint k = 1; ; k++) begin
      #(real'(k) * 0.4444 - $realtime);
      if (pll_a_run)
        clk_pll_a = ~clk_pll_a;
      else
        clk_pll_a = pll_a_level;
      if (pll_a_run && clk_pll_a)
        pll_a_rise = $realtime;
      if (pll_a_run && !clk_pll_a)
        pll_a_fall = $realtime;
    end
  end

  initial begin
    for (longint k = 1; ; k++) begin
      #(0.3 + real'(k) * 0.8 - $realtime);
      if (pll_b_run)
        clk_pll_b = ~clk_pll_b;
      else
        clk_pll_b = pll_b_level;
      if (pll_b_run && clk_pll_b)
        pll_b_rise = $realtime;
      if (pll_b_run && !clk_pll_b)
        pll_b_fall = $realtime;
    end
  end

  // Board time of day
  initial begin
    for (longint k = 0; ; k++) begin
      #(0.8 + real'(k) * 3.2 - $realtime);
      clk_tod = 1'b1;
      #0.4;
      tod_count = 48'h0000_89AB_0000 + 48'(k);
      #1.2;
      clk_tod = 1'b0;
    end
  end

  always #5 pclk = ~pclk;

  // Report progress, since a netlist run is slow
  initial begin
    forever begin
      #2000;
      note($sformatf("%0d mode A and %0d mode B positions so far", from_b ? new_positions : old_positions,
                     from_b ? old_positions : new_positions));
    end
  end

  // Loop the peer link back as a sister whose PHYs all lead
  peer_link_delay u_link (
    .clk_in    (clk_ptx),
    .valid_in  (ptx_valid),
    .data_in   (ptx_data),
    .clk_out   (clk_prx),
    .valid_out (link_valid),
    .data_out  (link_data)
  );

  // Answer from a sister ahead of the unit in the cases that ask for one
  logic        sister_valid = 1'b0;
  logic [31:0] sister_data = '0;

  assign prx_valid = sister ? sister_valid : link_valid;
  assign prx_data = sister ? sister_data : link_data;

  // Keep the time of day that each clk_tod edge samples
  logic [47:0] tod_ring_value [256];
  realtime     tod_ring_time [256];
  int          tod_ring_count = 0;

  always @(posedge clk_tod) begin
    tod_ring_value[tod_ring_count % 256] = tod_count;
    tod_ring_time[tod_ring_count % 256] = $realtime;
    tod_ring_count++;
  end

  // Decode the unit's own peer words
  // Bit 29 carries the mode of the position, and bits 28:24 are reserved.
  realtime     own_word_time [$];
  logic [47:0] own_word_stamp [$];
  bit          own_word_timed [$];
  bit          own_word_mode [$];
  logic [23:0] own_high = '0;
  bit          own_high_mode = 0;
  bit          own_high_pending = 0;

  always @(negedge clk_tod) begin
    if (ptx_valid === 1'b1 && ptx_data[28:24] != 5'd0)
      fail($sformatf("the unit sent peer word %08h with reserved bits 28:24 set", ptx_data));
    if (ptx_valid === 1'b1 && ptx_data[31:30] == 2'b01) begin
      own_high = ptx_data[23:0];
      own_high_mode = ptx_data[29];
      own_high_pending = 1;
    end else begin
      if (ptx_valid === 1'b1 && ptx_data[31:30] == 2'b10 && own_high_pending) begin
        if (peer_mode_bit && ptx_data[29] != own_high_mode)
          fail($sformatf("the unit's 2'b10 peer word %08h carries mode bit %0d after a 2'b01 word with %0d",
                         ptx_data, ptx_data[29], own_high_mode));
        own_word_time.push_back($realtime);
        own_word_stamp.push_back({own_high, ptx_data[23:0]});
        own_word_timed.push_back(1);
        own_word_mode.push_back(own_high_mode);
      end else if (ptx_valid === 1'b1 && ptx_data[31:30] == 2'b11) begin
        own_word_time.push_back($realtime);
        own_word_stamp.push_back('0);
        own_word_timed.push_back(0);
        own_word_mode.push_back(ptx_data[29]);
      end
      own_high_pending = 0;
    end
  end

  flexe_deskew u_dut (
    .clk_pll_a   (clk_pll_a),
    .clk_pll_b   (clk_pll_b),
    .clk_scan    (1'b0),
    .clk_tod     (clk_tod),
    .clk_prx     (clk_prx),
    .pclk        (pclk),
    .rst_core_n  (rst_core_n),
    .rst_tod_n   (rst_other_n && rst_tod_pulse_n),
    .rst_prx_n   (rst_other_n),
    .presetn     (rst_other_n),
    .rate_sel    (rate_sel),
    .test_mode   (1'b0),
    .scan_enable (1'b0),
    .scan_in     (19'd0),
    .scan_out    (),
    .ing0_block  (ing_block[0]),
    .ing0_valid  (ing_valid[0]),
    .ing1_block  (ing_block[1]),
    .ing1_valid  (ing_valid[1]),
    .ing2_block  (ing_block[2]),
    .ing2_valid  (ing_valid[2]),
    .ing3_block  (ing_block[3]),
    .ing3_valid  (ing_valid[3]),
    .egr0_block  (egr_block[0]),
    .egr0_valid  (egr_valid[0]),
    .egr1_block  (egr_block[1]),
    .egr1_valid  (egr_valid[1]),
    .egr2_block  (egr_block[2]),
    .egr2_valid  (egr_valid[2]),
    .egr3_block  (egr_block[3]),
    .egr3_valid  (egr_valid[3]),
    .tod_count   (tod_count),
    .prx_data    (prx_data),
    .prx_valid   (prx_valid),
    .ptx_data    (ptx_data),
    .ptx_valid   (ptx_valid),
    .clk_ptx     (clk_ptx),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .pstrb       (pstrb),
    .pprot       (3'd0),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .irq         ()
  );

  assign clk_core = `CLOCK_PROBE;

`ifdef SDF_FILE
  initial $sdf_annotate(`SDF_FILE, u_dut);
`endif

  // Measure every pulse at the mux output
  always @(clk_core) begin
    real width;
    if (last_edge >= 0.0 && $realtime >= measure_from) begin
      width = $realtime - last_edge;
      if (clk_core === 1'b0 && width < min_high) begin
        min_high = width;
        min_high_at = last_edge;
      end
      if (clk_core === 1'b1 && width < min_low) begin
        min_low = width;
        min_low_at = last_edge;
      end
      if (switched && width < min_after_switch) begin
        min_after_switch = width;
        min_after_switch_at = last_edge;
      end

      // Count the short pulses apart, since a mux that misses the floor
      // in steady mode A gives one every cycle
      if (width < FLOOR_NS) begin
        short_pulses++;
        if (short_pulses <= 10)
          note($sformatf("ERROR %s pulse of %0.4f ns at the mux output", clk_core === 1'b0 ? "high" : "low",
                         width));
      end
    end
    if (clk_core !== 1'b0 && clk_core !== 1'b1 && $realtime >= measure_from)
      fail($sformatf("mux output is %b", clk_core));
    last_edge = $realtime;
    core_edges++;
  end

  // Take the mux delay from the old PLL before the switch
  always @(posedge clk_core) begin
    if (!switched && mux_delay_old < 0.0 && $realtime >= measure_from + 100.0) begin
      mux_delay_old = $realtime - pll_rise(0);
      note($sformatf("clk_core rises %0.4f ns after PLL %s", mux_delay_old, mode_name(0)));
      check_delays_annotated(mux_delay_old);
    end
  end

  // Require clk_core to follow the new PLL once the switch has settled
  always @(posedge clk_core) begin
    if (check_new_from >= 0.0 && $realtime >= check_new_from && new_edges_checked < 200) begin
      real lag;
      lag = $realtime - pll_rise(1);
      if (new_edges_checked == 0) begin
        mux_delay_new = lag;
        note($sformatf("clk_core rises %0.4f ns after PLL %s", lag, mode_name(1)));
        check_delays_annotated(mux_delay_new);
      end
      if (lag < 0.0 || lag > 0.5)
        fail($sformatf("clk_core rises %0.3f ns after PLL %s", lag, mode_name(1)));
      if (new_edges_checked > 0 && ($realtime - last_rise < pll_period(1) - 0.05 ||
                                    $realtime - last_rise > pll_period(1) + 0.05))
        fail($sformatf("clk_core period %0.3f ns after the switch, not PLL %s's %0.4g ns", $realtime - last_rise,
                       mode_name(1), pll_period(1)));
      new_edges_checked++;
    end
    last_rise = $realtime;
  end

  // Hold every later edge of clk_core to the new PLL, to the end of the run
  always @(clk_core) begin
    if (follow_to_end && check_new_from >= 0.0 && $realtime >= check_new_from) begin
      real lag;
      string problem;
      problem = "";
      lag = $realtime - ((clk_core === 1'b1) ? pll_rise(1) : pll_fall(1));
      if (lag < 0.0 || lag > FOLLOW_LAG_NS)
        problem = $sformatf("clk_core %s %0.3f ns after PLL %s's last %s edge", (clk_core === 1'b1) ? "rises" : "falls",
                            lag, mode_name(1), (clk_core === 1'b1) ? "rising" : "falling");
      if (clk_core === 1'b1) begin
        if (follow_last_rise >= 0.0 && ($realtime - follow_last_rise < pll_period(1) - 0.05 ||
                                        $realtime - follow_last_rise > pll_period(1) + 0.05))
          problem = $sformatf("clk_core rises %0.3f ns after its previous rising edge, not PLL %s's %0.4g ns",
                              $realtime - follow_last_rise, mode_name(1), pll_period(1));
        follow_last_rise = $realtime;
      end
      follow_edges++;
      if (problem != "") begin
        follow_errors++;
        if (follow_errors <= 6)
          fail(problem);
      end
    end
  end

  // Require every egress change at one fixed delay after a rising edge of the
  // new PLL: the delay of the first change checked, which is zero on the RTL
  // and the clock path plus clock-to-output on a netlist. The PLL periods
  // differ, so a change that an edge of the old PLL drove comes at another
  // delay after the new PLL's last edge and breaks the spread. The old PLL's
  // last edge alone decides nothing on a netlist: about one change in ten
  // finds one inside the clock path delay by chance.
  logic [535:0] egress_bus;

  assign egress_bus = {egr_valid[3], egr_block[3], egr_valid[2], egr_block[2], egr_valid[1], egr_block[1],
                       egr_valid[0], egr_block[0]};

  always @(egress_bus) begin
    if (follow_to_end && check_new_from >= 0.0 && $realtime >= check_new_from) begin
      real lag_new;
      real lag_old;
      lag_new = $realtime - pll_rise(1);
      lag_old = $realtime - pll_rise(0);
      egress_changes++;
      if (egress_changes == 1)
        egress_lag = lag_new;
      if (lag_new > FOLLOW_LAG_NS || lag_new < egress_lag - EGRESS_SPREAD_NS ||
          lag_new > egress_lag + EGRESS_SPREAD_NS) begin
        egress_errors++;
        if (egress_errors <= 6)
          fail($sformatf("egress changes %0.3f ns after a rising edge of PLL %s, %0.3f ns after one of PLL %s (first change %0.3f ns)",
                         lag_old, mode_name(0), lag_new, mode_name(1), egress_lag));
      end
    end
  end

  // Run the PCS and demux neighbors from the selected PLL in the cases that
  // hold clk_core to it, and from clk_core otherwise
  logic neighbor_clk;

  assign neighbor_clk = !follow_to_end ? clk_core : ((switched ^ from_b) ? clk_pll_b : clk_pll_a);

  // Feed each PHY the blocks that have arrived, at most two a cycle
  for (genvar p = 0; p < 4; p++) begin : g_ingress
    always @(negedge neighbor_clk) begin
      logic [65:0] out [2];
      int count;
      bit s;
      out[0] = {$urandom, $urandom, $urandom};
      out[1] = {$urandom, $urandom, $urandom};
      count = 0;
      s = switched;
      while (count < 2 && arrival(p, s, next_index[p][s]) <= $realtime) begin
        out[count] = make_block(p, s, next_index[p][s]);

        // Note where the old expected overhead position falls in the new stream
        if (!s && is_overhead_index(p, 0, next_index[p][0]))
          since_old[p] = 0;
        else
          since_old[p]++;
        if (s && since_old[p] == spacing(0) && old_expected_at[p] < 0.0)
          old_expected_at[p] = $realtime;
        if (s && next_index[p][1] == new_offset[p])
          first_new_at[p] = $realtime;
        next_index[p][s]++;
        count++;
      end
      ing_block[p] = {out[1], out[0]};
      ing_valid[p] = (count == 2) ? 2'b11 : (count == 1) ? 2'b01 : 2'b00;
    end
  end

  // Check each egress stream: in order from an overhead block, new mode after old
  // The demux sees the last blocks held while clk_core is stopped, so the
  // cases that stop the old PLL check from the end of the reset.
  always @(negedge neighbor_clk) begin
    if (rst_core_n && (stop_at_switch == "" || !switched || check_new_from >= 0.0)) begin
      for (int p = 0; p < 4; p++) begin
        for (int h = 0; h < 2; h++) begin
          logic [65:0] b;
          bit s;
          if (!egr_valid[p][h])
            continue;
          b = egr_block[p][66 * h +: 66];
          s = (is_overhead(b) ? b[45] : (b[65:62] == 4'hB)) ^ from_b;
          if (!started[p] || s != in_new[p]) begin
            if (!is_overhead(b) || (in_new[p] && !s)) begin
              stream_errors++;
              fail($sformatf("PHY %0d released %h out of any stream", p, b));
              continue;
            end
            started[p] = 1;
            in_new[p] = s;
            expected[p] = s ? new_offset[p] + longint'(b[44:14]) * spacing(1) : longint'(b[44:14]) * spacing(0);
            if (s && first_position && b[44:14] != 0)
              fail($sformatf("PHY %0d entered mode %s at position %0d, not at its first position", p, mode_name(1),
                             b[44:14]));
          end
          if (b !== make_block(p, s, expected[p])) begin
            stream_errors++;
            if (is_overhead(b))
              fail($sformatf("PHY %0d released its mode %s overhead block of position %0d where %s index %0d was due",
                             p, b[45] ? "B" : "A", b[44:14], mode_name(s), expected[p]));
            else
              fail($sformatf("PHY %0d block %h where %s index %0d was due", p, b, mode_name(s), expected[p]));
          end
          if (is_overhead(b) && p == 0) begin
            if (s) begin
              new_positions++;
              if (realigned_at < 0.0) begin
                realigned_at = last_rise;
                note($sformatf("realigned in mode %s at position %0d", mode_name(1), b[44:14]));
                if (first_position && b[44:14] != 0)
                  fail($sformatf("realigned at mode %s position %0d, not at its first position", mode_name(1),
                                 b[44:14]));
                if (check_epoch)
                  check_new_epoch(longint'(b[44:14]), last_rise);
              end
            end else begin
              old_positions++;
              note($sformatf("mode %s position %0d left", mode_name(0), b[44:14]));
            end
          end
          expected[p]++;
        end
      end
    end
  end

  // Read one APB register
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int waits;
    @(posedge pclk);
    #1;
    paddr = address;
    psel = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (pready || waits > 100)
        break;
      waits++;
    end
    if (!pready)
      fail($sformatf("APB read of %03h never completed", address));
    data = prdata;
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // Write one APB register
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(posedge pclk);
    #1;
    paddr = address;
    pwdata = data;
    pstrb = 4'hF;
    pwrite = 1'b1;
    psel = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (pready || waits > 100)
        break;
      waits++;
    end
    if (!pready)
      fail($sformatf("APB write of %03h never completed", address));
    if (pslverr)
      fail($sformatf("APB write of %03h gave pslverr", address));
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pstrb = '0;
  endtask

  // Set RELEASE_DELAY before the first position closes
  task automatic write_release_delay();
    logic [31:0] value;
    apb_write(12'h008, 32'(release_delay));
    apb_read(12'h008, value);
    if (value != 32'(release_delay))
      fail($sformatf("RELEASE_DELAY reads %0d after a write of %0d", value, release_delay));
    note($sformatf("RELEASE_DELAY set to %0d ticks", release_delay));
  endtask

  // Read every FILL_LEVEL in turn for the whole run
  task automatic read_fill_levels();
    logic [31:0] data;
    forever begin
      for (int p = 0; p < 4; p++) begin
        apb_read(12'h070 + 12'(4 * p), data);
        fill_reads++;
        if (data[26:16] < data[10:0]) begin
          fill_errors++;
          if (fill_errors <= 3)
            fail($sformatf("FILL_LEVEL[%0d] reads %08h, its largest level below its level", p, data));
        end
      end
    end
  endtask

  // Make one sister peer word, with the mode of its position in bit 29
  // unless the old format is asked for
  function automatic logic [31:0] sister_word(input logic [1:0] kind, input bit mode, input logic [23:0] data);
    return {kind, peer_mode_bit ? mode : 1'b0, 5'd0, data};
  endfunction

  // Send one sister pair that reaches prx at a given time
  // The pair carries the time of day sister_link_ns before it reaches prx,
  // rounded to whole ticks, which is the sister's latest overhead block.
  task automatic send_sister_pair(input realtime arrive, input bit mode, output logic [47:0] stamp);
    #(arrive - $realtime);
    @(posedge clk_prx);
    #0.3;
    stamp = tod_count - 48'($rtoi(sister_link_ns / 3.2 + 0.5));
    sister_data = sister_word(2'b01, mode, stamp[47:24]);
    sister_valid = 1'b1;
    @(posedge clk_prx);
    #0.3;
    sister_data = sister_word(2'b10, mode, stamp[23:0]);
    @(posedge clk_prx);
    #0.3;
    sister_valid = 1'b0;
    sister_data = $urandom;
  endtask

  // Answer every position from a sister whose latest PHY leads the unit's
  // by sister_lead_ns, or by sister_new_lead_ns in the new mode (a negative
  // lead lags). Its words reach prx sister_link_ns after its latest PHY
  // gave the overhead block. The sister's old streams stop at its own
  // switch, sister_switch_lag_ns after the unit's, so it answers only the
  // old positions that it completed before that, and with a link delay
  // those words can arrive after the switch.
  logic [47:0] sister_new_stamp [$];

  task automatic run_sister();
    logic [47:0] stamp;
    for (longint k = 0; latest_overhead(0, k) - sister_lead_ns < switch_ns + sister_switch_lag_ns; k++)
      send_sister_pair(latest_overhead(0, k) - sister_lead_ns + sister_link_ns, stream_is_b(0), stamp);
    wait (new_streams_placed);
    for (longint k = 0; ; k++) begin
      send_sister_pair(latest_overhead(1, k) - sister_new_lead_ns + sister_link_ns, stream_is_b(1), stamp);
      sister_new_stamp.push_back(stamp);
      if (k == 0)
        note($sformatf("the sister's word for mode %s position 0 carries %0d", mode_name(1), stamp));
    end
  endtask

  // Check the release of a new position against the epoch of its two words
  // The unit's own word for the position is the first on ptx after its
  // latest PHY gave the overhead block, so a word of the old rate that pairs
  // in its place shows as a release at another time.
  function automatic void check_new_epoch(input longint k, input realtime launch);
    realtime latest;
    int own;
    logic [47:0] epoch;
    logic [47:0] target;
    logic [47:0] difference;
    logic [47:0] now;
    realtime edge_time;
    real delta;
    real earliest;
    real last;
    string source;
    latest = latest_overhead(1, k);
    own = -1;
    foreach (own_word_time[n]) begin
      if (own < 0 && own_word_time[n] >= latest && own_word_time[n] < latest + 1000.0)
        own = n;
    end
    if (own < 0) begin
      fail($sformatf("no own peer word within 1 us of mode %s position %0d's latest overhead block", mode_name(1),
                     k));
      return;
    end
    if (!own_word_timed[own]) begin
      fail($sformatf("the own peer word of mode %s position %0d carries no timestamp", mode_name(1), k));
      return;
    end
    if (peer_mode_bit && own_word_mode[own] != stream_is_b(1))
      fail($sformatf("the own peer word of mode %s position %0d carries mode bit %0d", mode_name(1), k,
                     own_word_mode[own]));
    if (k >= sister_new_stamp.size()) begin
      fail($sformatf("the sister sent no word for mode %s position %0d", mode_name(1), k));
      return;
    end
    difference = own_word_stamp[own] - sister_new_stamp[k];
    epoch = difference[47] ? sister_new_stamp[k] : own_word_stamp[own];
    target = epoch + 48'(release_delay) - 48'd2;
    edge_time = -1.0;
    for (int n = 1; n <= 255 && n <= tod_ring_count; n++) begin
      if (edge_time < 0.0 && tod_ring_value[(tod_ring_count - n) % 256] == target)
        edge_time = tod_ring_time[(tod_ring_count - n) % 256];
    end
    source = difference[47] ? "sister's" : "own";
    note($sformatf("mode %s position %0d: own word %0d, sister word %0d, epoch %0d from the %s word", mode_name(1),
                   k, own_word_stamp[own], sister_new_stamp[k], epoch, source));
    if (edge_time < 0.0) begin
      now = tod_ring_value[(tod_ring_count - 1) % 256];
      difference = target - now;
      if (difference[47])
        fail($sformatf("mode %s position %0d left more than 255 ticks after tod_count = E + RELEASE_DELAY - 2 = %0d",
                       mode_name(1), k, target));
      else
        fail($sformatf("mode %s position %0d left at tod_count %0d, %0d ticks before E + RELEASE_DELAY - 2 = %0d",
                       mode_name(1), k, now, difference, target));
      return;
    end
    delta = launch - edge_time;
    earliest = stream_is_b(1) ? 6.5 * 3.2 : 3.5 * 3.2;
    last = stream_is_b(1) ? 8.0 * 3.2 : 4.5 * 3.2;
    if (delta < earliest - 0.002 || delta > last + 0.002)
      fail($sformatf("mode %s position %0d left %0.3f ns after tod_count = E + RELEASE_DELAY - 2, %0.1f to %0.1f ns expected",
                     mode_name(1), k, delta, earliest, last));
    else
      note($sformatf("mode %s position %0d left %0.3f ns after tod_count = E + RELEASE_DELAY - 2", mode_name(1), k,
                     delta));
  endfunction

  // Report the pulses and the realignment
  task automatic finish_case();
    real realign_us;
    string realign;
    real shortest;
    realtime shortest_at;
    string shortest_kind;
    shortest = (min_high < min_low) ? min_high : min_low;
    shortest_at = (min_high < min_low) ? min_high_at : min_low_at;
    shortest_kind = (min_high < min_low) ? "high" : "low";
    note($sformatf("shortest high pulse %0.4f ns from %0.3f ns, shortest low pulse %0.4f ns from %0.3f ns",
                   min_high, min_high_at, min_low, min_low_at));
    note($sformatf("shortest pulse ending after the switch %0.4f ns from %0.3f ns", min_after_switch,
                   min_after_switch_at));
    if (short_pulses > 0)
      fail_total($sformatf("%0d pulses under %0.2f ns at the mux output, the shortest %0.4f ns (%s) from %0.3f ns",
                           short_pulses, FLOOR_NS, shortest, shortest_kind, shortest_at));
    if (new_edges_checked < 200)
      fail_total($sformatf("clk_core gave only %0d rising edges after the switch", new_edges_checked));
    if (follow_to_end) begin
      note($sformatf("%0d clk_core edges and %0d egress changes held to PLL %s from %0.3f ns, egress %0.3f ns after its edges",
                     follow_edges, egress_changes, mode_name(1), check_new_from, egress_lag));
      if (follow_errors > 0)
        fail_total($sformatf("%0d clk_core edges off PLL %s", follow_errors, mode_name(1)));
      if (egress_errors > 0)
        fail_total($sformatf("%0d egress changes off the rising edges of PLL %s", egress_errors, mode_name(1)));
      if (stream_errors > 0)
        fail_total($sformatf("%0d egress blocks other than the block due in their stream", stream_errors));
    end
    if (read_fill_level) begin
      note($sformatf("%0d FILL_LEVEL reads", fill_reads));
      if (fill_errors > 0)
        fail_total($sformatf("%0d FILL_LEVEL reads with the largest level below the level", fill_errors));
      if (fill_reads < 100)
        fail_total($sformatf("only %0d FILL_LEVEL reads", fill_reads));
    end
    if (pulse_only) begin
      realign = "not_measured";
    end else begin
      if (realigned_at < 0.0) begin
        fail_total($sformatf("the unit did not realign in mode %s", mode_name(1)));
        realign_us = -1.0;
      end else begin
        realign_us = (realigned_at - switch_ns) / 1000.0;
        if (realign_us > REALIGN_LIMIT_US)
          fail_total($sformatf("realigned %0.2f us after the switch, more than %0.1f us", realign_us,
                               REALIGN_LIMIT_US));
      end
      if (new_positions < new_positions_wanted)
        fail_total($sformatf("only %0d mode %s positions left, %0d wanted", new_positions, mode_name(1),
                             new_positions_wanted));
      realign = $sformatf("%0.2f", realign_us);
    end
    $display("RESULT mode_switch %s min_pulse_ns %0.4f short_pulses %0d realign_us %s", case_name, shortest,
             short_pulses, realign);
    $display("RESULT mode_switch %s min_pulse_after_switch_ns %0.4f mux_delay_a_ns %0.4f mux_delay_b_ns %0.4f",
             case_name, min_after_switch, from_b ? mux_delay_new : mux_delay_old,
             from_b ? mux_delay_old : mux_delay_new);
    $display("RESULT mode_switch %s sim_ns %0.0f", case_name, $realtime);

    if (errors == 0) begin
      $display("mode_switch %s: PASS", case_name);
      $finish;
    end else begin
      $display("mode_switch %s: FAIL, %0d errors", case_name, errors);
      $fatal(1, "mode_switch %s failed", case_name);
    end
  endtask

  // Put the switch where PHY 0's old expected overhead position falls
  // old_expected_ns from its first new overhead block, at the first old
  // position that leaves switch_ns or later
  task automatic place_the_switch();
    longint new_index;
    longint old_count;
    real first_switch;
    new_index = new_offset[0] + longint'(old_expected_ns / slot_ns[1]);
    old_count = longint'(spacing(0)) - 1 - new_index;
    first_switch = start_ns + (real'(old_count) + 0.5) * slot_ns[0];
    for (longint k = 0; ; k++) begin
      if (first_switch + real'(k * spacing(0)) * slot_ns[0] >= switch_ns) begin
        switch_ns = first_switch + real'(k * spacing(0)) * slot_ns[0];
        break;
      end
    end
  endtask

  // Put the switch switch_in_position_ns after the first old overhead
  // position that lets it come at switch_ns or later, counted from a PHY
  // without skew
  task automatic place_the_switch_in_position();
    real period;
    real position_start;
    period = real'(spacing(0)) * slot_ns[0];
    position_start = start_ns;
    while (position_start + switch_in_position_ns < switch_ns)
      position_start += period;
    switch_ns = position_start + switch_in_position_ns;
    for (int p = 0; p < 4; p++) begin
      if (skew_ns[p] < switch_in_position_ns)
        note($sformatf("PHY %0d gives its old overhead block %0.1f ns before the switch", p,
                       switch_in_position_ns - skew_ns[p]));
      else
        note($sformatf("PHY %0d would give its old overhead block %0.1f ns after the switch", p,
                       skew_ns[p] - switch_in_position_ns));
    end
  endtask

  // Put the latest PHY's overhead block of the first old position that
  // reaches it at switch_ns or later on its port, as block 0, when rate_sel
  // changes. The old streams move by under one PLL period so that the
  // block is driven at a falling edge of the old PLL, and the switch comes a
  // quarter period after that edge, so the next rising edge takes the block.
  task automatic place_the_switch_on_old_block();
    real period;
    real latest_skew;
    real block_at;
    real first_fall;
    real edge_at;
    longint k;
    longint m;
    latest_skew = skew_ns[0];
    for (int p = 1; p < 4; p++)
      if (skew_ns[p] > latest_skew)
        latest_skew = skew_ns[p];
    period = real'(spacing(0)) * slot_ns[0];
    k = 0;
    while (start_ns + real'(k) * period + latest_skew < switch_ns)
      k++;
    block_at = start_ns + real'(k * spacing(0)) * slot_ns[0] + latest_skew;
    first_fall = stream_is_b(0) ? 0.3 : 0.0;
    m = longint'($ceil((block_at + 0.5 * pll_period(0) + 0.05 - first_fall) / pll_period(0)));
    edge_at = first_fall + real'(m) * pll_period(0);
    start_ns += edge_at - 0.5 * pll_period(0) - 0.05 - block_at;
    switch_ns = edge_at + 0.25 * pll_period(0);
    old_block_position = k;
    for (int p = 0; p < 4; p++)
      note($sformatf("PHY %0d gives its mode %s overhead block of position %0d %0.1f ns before the switch", p,
                     mode_name(0), k, switch_ns - arrival(p, 0, k * spacing(0))));
  endtask

  // Require the old overhead blocks of the latest PHYs on their ports at
  // the switch, for the next edge of the old PLL
  task automatic check_old_block_at_switch();
    real latest_skew;
    logic [65:0] due;
    latest_skew = skew_ns[0];
    for (int p = 1; p < 4; p++)
      if (skew_ns[p] > latest_skew)
        latest_skew = skew_ns[p];
    for (int p = 0; p < 4; p++) begin
      if (skew_ns[p] != latest_skew)
        continue;
      due = make_block(p, 0, old_block_position * spacing(0));
      if (ing_valid[p][0] !== 1'b1 || ing_block[p][65:0] !== due)
        fail($sformatf("PHY %0d's mode %s overhead block of position %0d is not block 0 of its port at the switch", p,
                       mode_name(0), old_block_position));
      else
        note($sformatf("PHY %0d's mode %s overhead block of position %0d is block 0 of its port at the switch", p,
                       mode_name(0), old_block_position));
    end
    @(posedge clk_core);
    if ($realtime - pll_rise(0) > 0.5)
      fail($sformatf("the first clk_core edge after the switch is not PLL %s's", mode_name(0)));
    else
      note($sformatf("PLL %s's rising edge %0.3f ns after the switch takes the old overhead blocks", mode_name(0),
                     $realtime - switch_ns));
  endtask

  // Put the first new overhead blocks on every port for the first edge of
  // the new PLL that the mux passes. That edge comes after the first edge of
  // the old PLL that the mux no longer passes, so the blocks are driven
  // just after that missing edge, and the new streams go on from them.
  task automatic hold_first_new_blocks();
    realtime old_edge;
    forever begin
      if (stream_is_b(0))
        @(posedge clk_pll_b);
      else
        @(posedge clk_pll_a);
      old_edge = $realtime;
      #0.3;
      if (last_rise < old_edge)
        break;
    end
    note($sformatf("the mux passed no edge of PLL %s from %0.3f ns after the switch", mode_name(0),
                   old_edge - switch_ns));
    new_start_ns = $realtime - switch_ns;
    first_new_ns = new_start_ns;
    for (int p = 0; p < 4; p++) begin
      if (skew_ns[p] != 0.0)
        fail($sformatf("PHY %0d has a skew of %0.1f ns, but the first new overhead blocks go to every port at once",
                       p, skew_ns[p]));
      new_offset[p] = 0;
      ing_block[p] = {$urandom, $urandom, $urandom, make_block(p, 1, 0)};
      ing_valid[p] = 2'b01;
      next_index[p][1] = 1;
      first_new_at[p] = $realtime;
    end
    new_streams_placed = 1;
    @(posedge clk_core);
    if ($realtime - pll_rise(1) > 0.5)
      fail($sformatf("the first clk_core edge after the first new overhead blocks is not PLL %s's", mode_name(1)));
    else
      note($sformatf("PLL %s's first rising edge through the mux, %0.3f ns after the switch, takes the first mode %s overhead blocks",
                     mode_name(1), $realtime - switch_ns, mode_name(1)));
  endtask

  // Report where each PHY's old expected overhead position fell
  task automatic report_old_expected();
    for (int p = 0; p < 4; p++) begin
      if (old_expected_at[p] < 0.0 || first_new_at[p] < 0.0)
        fail($sformatf("PHY %0d never reached its old expected overhead position and its first mode %s one", p,
                       mode_name(1)));
      else
        note($sformatf("PHY %0d old expected overhead position %0.2f ns from its first mode %s overhead block", p,
                       old_expected_at[p] - first_new_at[p], mode_name(1)));
    end
  endtask

  // Run the case
  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("ppm=%d", ppm));
    void'($value$plusargs("switch_ns=%f", switch_ns));
    void'($value$plusargs("first_b_overhead_ns=%f", first_new_ns));
    void'($value$plusargs("first_overhead_ns=%f", first_new_ns));
    void'($value$plusargs("limit_ns=%f", limit_ns));
    void'($value$plusargs("b_positions=%d", new_positions_wanted));
    void'($value$plusargs("positions=%d", new_positions_wanted));
    void'($value$plusargs("pulse_only=%d", pulse_only));
    void'($value$plusargs("from_b=%d", from_b));
    void'($value$plusargs("skew_step_ns=%f", skew_step_ns));
    void'($value$plusargs("continuous=%d", continuous));
    place_switch = $value$plusargs("old_expected_ns=%f", old_expected_ns);
    void'($value$plusargs("stop_at_switch=%s", stop_at_switch));
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("restart_ns=%f", restart_ns));
    sister = $value$plusargs("sister_lead_ns=%f", sister_lead_ns);
    sister_new_lead_ns = sister_lead_ns;
    void'($value$plusargs("sister_new_lead_ns=%f", sister_new_lead_ns));
    void'($value$plusargs("sister_link_ns=%f", sister_link_ns));
    void'($value$plusargs("sister_switch_lag_ns=%f", sister_switch_lag_ns));
    void'($value$plusargs("tod_reset_ns=%f", tod_reset_ns));
    void'($value$plusargs("skews_ns=%s", skews));
    place_in_position = $value$plusargs("switch_in_position_ns=%f", switch_in_position_ns);
    void'($value$plusargs("check_epoch=%d", check_epoch));
    void'($value$plusargs("read_fill_level=%d", read_fill_level));
    void'($value$plusargs("first_position=%d", first_position));
    void'($value$plusargs("follow_to_end=%d", follow_to_end));
    set_release_delay = $value$plusargs("release_delay=%d", release_delay);
    void'($value$plusargs("peer_mode_bit=%d", peer_mode_bit));
    void'($value$plusargs("new_start_ns=%f", new_start_ns));
    void'($value$plusargs("old_block_at_switch=%d", old_block_at_switch));
    void'($value$plusargs("new_block_at_first_edge=%d", new_block_at_first_edge));

    // Hold the new streams back until the switch places them
    if (new_block_at_first_edge)
      new_start_ns = 1.0e9;
    new_streams_placed = !new_block_at_first_edge;
    slot_ns[0] = (from_b ? 1.28 : 0.64) / (1.0 + real'(ppm) * 1.0e-6);
    slot_ns[1] = (from_b ? 0.64 : 1.28) / (1.0 + real'(ppm) * 1.0e-6);
    for (int p = 0; p < 4; p++)
      skew_ns[p] = real'(p) * skew_step_ns;
    if (skews != "" && $sscanf(skews, "%f,%f,%f,%f", skew_ns[0], skew_ns[1], skew_ns[2], skew_ns[3]) != 4)
      $fatal(1, "skews_ns must give four skews, not %s", skews);
    for (int p = 0; p < 4; p++) begin
      new_offset[p] = longint'((first_new_ns - new_start_ns + (continuous ? skew_ns[p] : 0.0)) / slot_ns[1]);
      next_index[p][0] = 0;
      next_index[p][1] = 0;
      started[p] = 0;
      in_new[p] = 0;
      since_old[p] = 0;
      old_expected_at[p] = -1.0;
      first_new_at[p] = -1.0;
    end
    if (place_switch)
      place_the_switch();
    if (place_in_position)
      place_the_switch_in_position();
    if (old_block_at_switch)
      place_the_switch_on_old_block();
    rate_sel = from_b;
    if (from_b)
      note($sformatf("case %s: far end %0d ppm, mode B to A at %0.0f ns, first A overhead block %0.0f ns later",
                     case_name, ppm, switch_ns, first_new_ns));
    else
      note($sformatf("case %s: far end %0d ppm, switch at %0.0f ns, first B overhead block %0.0f ns later",
                     case_name, ppm, switch_ns, first_new_ns));
    if (sister)
      fork
        run_sister();
      join_none

    // Pulse rst_tod_n for 200 ns, released tod_reset_ns before the switch
    if (tod_reset_ns >= 0.0)
      fork
        begin
          #(switch_ns - tod_reset_ns - 200.0 - $realtime);
          rst_tod_pulse_n = 1'b0;
          #200;
          rst_tod_pulse_n = 1'b1;
          note($sformatf("rst_tod_n released %0.0f ns before the switch", tod_reset_ns));
        end
      join_none

    // Release the resets, then measure pulses from the first steady cycles
    #300;
    rst_other_n = 1'b1;
    rst_core_n = 1'b1;
    measure_from = 310.0;
    note("resets released");
    if (set_release_delay)
      write_release_delay();
    if (read_fill_level)
      fork
        read_fill_levels();
      join_none

    // Switch under traffic, at once when the old PLL stops with the switch
    if (stop_at_switch != "") begin
      #(switch_ns - 2.0 - $realtime);
      if (from_b && stop_at_switch == "high")
        @(posedge clk_pll_b);
      else if (from_b)
        @(negedge clk_pll_b);
      else if (stop_at_switch == "high")
        @(posedge clk_pll_a);
      else
        @(negedge clk_pll_a);
      #0.1;
      switch_ns = $realtime;
    end else begin
      #(switch_ns - $realtime);
    end
    if (old_positions < 1 && !pulse_only)
      fail($sformatf("the unit never aligned in mode %s before the switch", mode_name(0)));
    if (old_block_at_switch)
      fork
        check_old_block_at_switch();
      join_none
    rate_sel = !from_b;
    switched = 1;
    note($sformatf("rate_sel set to %0d, tod_count %0d", !from_b, tod_count));
    if (new_block_at_first_edge)
      fork
        hold_first_new_blocks();
      join_none

    // Stop the old PLL with no edge after the switch, free the mux with
    // rst_core_n, then run the old PLL again with rate_sel unchanged
    if (stop_at_switch != "") begin
      if (from_b) begin
        pll_b_level = stop_at_switch == "high";
        pll_b_run = 1'b0;
      end else begin
        pll_a_level = stop_at_switch == "high";
        pll_a_run = 1'b0;
      end
      note($sformatf("PLL %s stopped %s with the switch", mode_name(0), stop_at_switch));
      #100;
      rst_core_n = 1'b0;
      #(reset_ns);
      rst_core_n = 1'b1;
      note($sformatf("rst_core_n pulse of %0.0f ns done", reset_ns));
      check_new_from = $realtime;
      if (restart_ns >= 0.0) begin
        #(restart_ns);
        if (realigned_at < 0.0)
          fail($sformatf("the unit had not aligned in mode %s before PLL %s ran again", mode_name(1), mode_name(0)));
        if (from_b)
          pll_b_run = 1'b1;
        else
          pll_a_run = 1'b1;
        note($sformatf("PLL %s runs again", mode_name(0)));
      end

    // Stop PLL A before its four cycles, then free the mux with rst_core_n
    end else if (case_name.substr(0, 9) == "pll_a_stop") begin
      int edges_before;
      pll_a_level = case_name.substr(0, 14) == "pll_a_stop_high";
      if (pll_a_level)
        @(posedge clk_pll_a);
      else
        @(negedge clk_pll_a);
      pll_a_run = 1'b0;
      if (pll_a_level)
        note("PLL A stopped high");
      else
        note("PLL A stopped low");
      #10;
      edges_before = core_edges;
      #90;
      note($sformatf("clk_core made %0d edges in the 90 ns before rst_core_n, level %b", core_edges - edges_before,
                     clk_core));
      if (case_name != "pll_a_stop_high_no_reset") begin
        rst_core_n = 1'b0;
        #160;
        rst_core_n = 1'b1;
        note("rst_core_n pulse of 160 ns done");
      end else begin
        #160;
        note("no rst_core_n pulse");
      end
      check_new_from = $realtime;

    // Reset the core in mode B with both PLLs running
    end else if (case_name == "core_reset") begin
      #100;
      rst_core_n = 1'b0;
      #160;
      rst_core_n = 1'b1;
      note("rst_core_n pulse of 160 ns done");
      check_new_from = $realtime;
    end else begin
      #100;
      check_new_from = $realtime;
    end

    // A pulse run stops once clk_core has followed the new PLL for 200 cycles
    if (pulse_only) begin
      fork
        wait (new_edges_checked >= 200);
        #(limit_ns - $realtime);
      join_any
    end else begin

      // Wait for the new positions, then check the streams for 1 us more
      fork
        wait (new_positions >= new_positions_wanted);
        #(limit_ns - $realtime);
      join_any
      if ($realtime + 1000.0 < limit_ns)
        #1000;
    end
    if (place_switch)
      report_old_expected();
    finish_case();
  end

endmodule
