`timescale 1ns/1ps
// Two-unit deskew testbench

// Port connections of one unit
`define UNIT_PORTS(unit) \
  .clk_pll_a   (clk_pll_a[unit]),    \
  .clk_pll_b   (clk_pll_b[unit]),    \
  .clk_scan    (1'b0),               \
  .clk_tod     (clk_tod[unit]),      \
  .clk_prx     (clk_prx[unit]),      \
  .pclk        (pclk),               \
  .rst_core_n  (rst_n),              \
  .rst_tod_n   (rst_n),              \
  .rst_prx_n   (rst_n),              \
  .presetn     (rst_n),              \
  .rate_sel    (rate_sel),           \
  .test_mode   (1'b0),               \
  .scan_enable (1'b0),               \
  .scan_in     (19'd0),              \
  .scan_out    (),                   \
  .ing0_block  (ing_block[unit][0]), \
  .ing0_valid  (ing_valid[unit][0]), \
  .ing1_block  (ing_block[unit][1]), \
  .ing1_valid  (ing_valid[unit][1]), \
  .ing2_block  (ing_block[unit][2]), \
  .ing2_valid  (ing_valid[unit][2]), \
  .ing3_block  (ing_block[unit][3]), \
  .ing3_valid  (ing_valid[unit][3]), \
  .egr0_block  (egr_block[unit][0]), \
  .egr0_valid  (egr_valid[unit][0]), \
  .egr1_block  (egr_block[unit][1]), \
  .egr1_valid  (egr_valid[unit][1]), \
  .egr2_block  (egr_block[unit][2]), \
  .egr2_valid  (egr_valid[unit][2]), \
  .egr3_block  (egr_block[unit][3]), \
  .egr3_valid  (egr_valid[unit][3]), \
  .tod_count   (tod_count[unit]),    \
  .prx_data    (prx_data[unit]),     \
  .prx_valid   (prx_valid[unit]),    \
  .ptx_data    (ptx_data[unit]),     \
  .ptx_valid   (ptx_valid[unit]),    \
  .clk_ptx     (clk_ptx[unit]),      \
  .paddr       (paddr[unit]),        \
  .psel        (psel[unit]),         \
  .penable     (penable[unit]),      \
  .pwrite      (pwrite[unit]),       \
  .pwdata      (pwdata[unit]),       \
  .pstrb       (4'hF),               \
  .pprot       (3'd0),               \
  .prdata      (prdata[unit]),       \
  .pready      (pready[unit]),       \
  .pslverr     (pslverr[unit]),      \
  .irq         ()

module two_unit_tb;

  localparam int UNITS = 2;
  localparam int PHYS = 8;
  localparam int SPACING_A = 20461;
  localparam int SPACING_B = 10231;
  localparam int GAP_BLOCKS = 20;
  localparam int PERIODS = 80;
  localparam real TICK_NS = 3.2;
`ifdef ROUTED_UNIT
  localparam int ROUTED = `ROUTED_UNIT;
`else
  localparam int ROUTED = -1;
`endif

  // Run options
  string   mode_name = "a";
  bit      mode_b = 0;
  int      ppm = 100;
  real     tod_skew_ns = 0.3;
  real     skew_scale = 1.0;
  int      positions_wanted = 6;
  int      seed = 1;
  int      release_delay = 0;
  bit      gap_ahead = 0;
  string   case_name = "";
  int      seed_state;
  bit      options_read = 0;

  // Clocks, resets and static inputs
  logic clk_pll_a [UNITS];
  logic clk_pll_b [UNITS];
  logic clk_tod [UNITS];
  logic sample_clk [UNITS];
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic rate_sel = 1'b0;
  logic [47:0] tod_count [UNITS];
  realtime last_rise [UNITS];

  // Data ports
  logic [131:0] ing_block [UNITS][4];
  logic [1:0]   ing_valid [UNITS][4];
  logic [131:0] egr_block [UNITS][4];
  logic [1:0]   egr_valid [UNITS][4];

  // Peer link, both directions
  logic [31:0] ptx_data [UNITS];
  logic        ptx_valid [UNITS];
  logic        clk_ptx [UNITS];
  logic [31:0] prx_data [UNITS];
  logic        prx_valid [UNITS];
  logic        clk_prx [UNITS];

  // APB, one bus per unit
  logic [11:0] paddr [UNITS];
  logic        psel [UNITS];
  logic        penable [UNITS];
  logic        pwrite [UNITS];
  logic [31:0] pwdata [UNITS];
  logic [31:0] prdata [UNITS];
  logic        pready [UNITS];
  logic        pslverr [UNITS];

  // Far end and checker state
  int      spacing = SPACING_A;
  real     slot_ns = 0.64;
  real     start_ns = 1000.0;
  real     phy_skew_ns [PHYS];
  int      gap_at [PHYS][PERIODS];
  longint  next_index [PHYS];
  longint  expected_index [PHYS];
  bit      started [PHYS];
  realtime departure [PHYS][PERIODS];
  int      released_count [PERIODS];
  int      errors = 0;
  int      positions_measured = 0;
  int      first_full = -1;
  int      last_full = -1;
  real     worst_spread = 0.0;
  bit      done = 0;

  // Epoch arrival against the release target, per unit
  real     least_slack [UNITS] = '{1.0e9, 1.0e9};
  int      slack_count [UNITS] = '{0, 0};
  int      largest_fill = 0;

  // Skew of each PHY as a share of the mode's tolerance. The earliest PHY
  // sits on unit 0 and the latest on unit 1, so the epoch crosses the link.
  real skew_share [PHYS] = '{0.0, 0.35, 0.8, 0.6, 1.0, 0.15, 0.45, 0.95};

  // Core clock phases differ per unit
  real pll_a_phase [UNITS] = '{0.10, 0.37};
  real pll_b_phase [UNITS] = '{0.25, 1.05};
  real phase_ns = -1.0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("[%0.3f ns] ERROR %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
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

  // Blocks carry their PHY and index, overhead blocks their position
  function automatic logic [65:0] make_block(input int p, input longint index);
    logic [65:0] b;
    if (index % spacing == 0) begin
      b = '0;
      b[1:0] = 2'b10;
      b[9:2] = 8'h4B;
      b[13:10] = 4'h5;
      b[45:14] = 32'(index / spacing);
      b[49:46] = 4'(p);
      b[65:50] = overhead_crc(b);
    end else begin
      b = {4'hD, 4'(p), 24'(index), 32'(index) * 32'h9E3779B1, 2'b01};
    end
    return b;
  endfunction

  function automatic bit is_overhead(input logic [65:0] b);
    return b[1:0] == 2'b10 && b[9:2] == 8'h4B && b[13:10] == 4'h5;
  endfunction

  // Arrival of a block at the near end: the far end sends one slot per
  // block time, leaves a 20-slot gap once per overhead period, and the
  // overhead blocks of all eight PHYs share slot 0 of each period.
  function automatic real arrival(input int p, input longint index);
    longint period;
    longint offset;
    longint slot;
    period = index / spacing;
    offset = index % spacing;
    slot = period * (spacing + GAP_BLOCKS) + offset;
    if (period < PERIODS && offset >= gap_at[p][period])
      slot += GAP_BLOCKS;
    return start_ns + real'(slot) * slot_ns + phy_skew_ns[p];
  endfunction

  // Read options
  initial begin
    void'($value$plusargs("mode=%s", mode_name));
    void'($value$plusargs("ppm=%d", ppm));
    void'($value$plusargs("tod_skew_ns=%f", tod_skew_ns));
    void'($value$plusargs("skew_scale=%f", skew_scale));
    if ($value$plusargs("phase_ns=%f", phase_ns)) begin
      pll_a_phase[1] = pll_a_phase[0] + phase_ns;
      pll_b_phase[1] = pll_b_phase[0] + phase_ns;
    end
    void'($value$plusargs("positions=%d", positions_wanted));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("release_delay=%d", release_delay));
    gap_ahead = $test$plusargs("gap_ahead");
    mode_b = mode_name == "b";
    case_name = {"mode_", mode_name};
    void'($value$plusargs("case=%s", case_name));
    rate_sel = mode_b;
    spacing = mode_b ? SPACING_B : SPACING_A;
    slot_ns = (mode_b ? 1.28 : 0.64) / (1.0 + real'(ppm) * 1.0e-6);
    // Seed from a copy, since Icarus writes the generator state back
    seed_state = seed;
    void'($urandom(seed_state));
    for (int p = 0; p < PHYS; p++) begin
      phy_skew_ns[p] = skew_scale * skew_share[p] * (mode_b ? 1100.0 : 500.0);
      for (int j = 0; j < PERIODS; j++)
        gap_at[p][j] = 1 + $urandom_range(spacing - 2);

      // Put the latest PHY's gap just ahead of its overhead block, 20 slots
      // behind the others, and every other gap mid-period, clear of the
      // blocks that the earliest PHY holds at a release.
      if (gap_ahead) begin
        for (int j = 0; j < PERIODS; j++)
          gap_at[p][j] = (p == 4) ? 0 : spacing / 2;
      end
      next_index[p] = 0;
      started[p] = 0;
    end
    note($sformatf("case %s: mode %s, far end %0d ppm, clk_tod skew %0.3f ns, seed %0d", case_name, mode_name,
                   ppm, tod_skew_ns, seed));
    note($sformatf("unit 1 PLL A %0.3f ns and PLL B %0.3f ns behind unit 0", pll_a_phase[1] - pll_a_phase[0],
                   pll_b_phase[1] - pll_b_phase[0]));
    if (gap_ahead)
      note("gap of PHY 4, the latest, just ahead of its overhead block in every period");
    options_read = 1;
  end

  // Generate each unit's PLLs from absolute edge times. Every generator
  // waits for the options, since Icarus may start it before they are read.
  for (genvar u = 0; u < UNITS; u++) begin : g_clocks
    initial begin
      clk_pll_a[u] = 1'b0;
      wait (options_read);
      for (longint k = 0; ; k++) begin
        #(pll_a_phase[u] + real'(k) * 0.4444 - $realtime);
        clk_pll_a[u] = ~clk_pll_a[u];
      end
    end

    initial begin
      clk_pll_b[u] = 1'b0;
      wait (options_read);
      for (longint k = 0; ; k++) begin
        #(pll_b_phase[u] + real'(k) * 0.8 - $realtime);
        clk_pll_b[u] = ~clk_pll_b[u];
      end
    end

    assign sample_clk[u] = rate_sel ? clk_pll_b[u] : clk_pll_a[u];

    always @(posedge sample_clk[u])
      last_rise[u] = $realtime;

    // Board time of day, delayed by this unit's own clk_tod skew
    initial begin
      real skew;
      clk_tod[u] = 1'b0;
      tod_count[u] = 48'h0123_4567_0000;
      wait (options_read);
      skew = (u == 1) ? tod_skew_ns : 0.0;
      for (longint k = 0; ; k++) begin
        #(0.8 + skew + real'(k) * TICK_NS - $realtime);
        clk_tod[u] = 1'b1;
        #0.4;
        tod_count[u] = 48'h0123_4567_0000 + 48'(k);
        #1.2;
        clk_tod[u] = 1'b0;
      end
    end
  end

  always #5 pclk = ~pclk;

`ifdef ROUTED_UNIT
  // Report progress, since a netlist run is slow
  initial begin
    forever begin
      #2000;
      note($sformatf("%0d positions measured so far", positions_measured));
    end
  end

`endif
  // Delay each peer link direction by 80 ns, clock and data alike
  for (genvar u = 0; u < UNITS; u++) begin : g_link
    peer_link_delay u_link (
      .clk_in    (clk_ptx[u]),
      .valid_in  (ptx_valid[u]),
      .data_in   (ptx_data[u]),
      .clk_out   (clk_prx[1 - u]),
      .valid_out (prx_valid[1 - u]),
      .data_out  (prx_data[1 - u])
    );
  end

  // Two cross-connected units
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    initial begin
      paddr[u] = '0;
      psel[u] = 1'b0;
      penable[u] = 1'b0;
      pwrite[u] = 1'b0;
      pwdata[u] = '0;
    end

    // Pick the routed netlist for one unit when ROUTED_UNIT is defined.
    // Its flat registers keep only QN, so the probes take the inverse.
    logic        probe_clk;
    logic        probe_armed;
    logic [47:0] probe_target;
    logic [47:0] probe_tod;

    if (u == ROUTED) begin : g_dut
`ifdef ROUTED_UNIT
      flexe_deskew_routed u_dut (`UNIT_PORTS(u));
`ifdef SDF_FILE
      initial $sdf_annotate(`SDF_FILE, u_dut);
`endif
`include "routed_probes.svh"
`endif
    end else begin : g_dut
      flexe_deskew u_dut (`UNIT_PORTS(u));
      assign probe_clk = u_dut.clk_core;
      assign probe_armed = u_dut.u_align_ctrl.armed;
      assign probe_target = u_dut.u_align_ctrl.target;
      assign probe_tod = u_dut.tod;
    end

    // Feed each PHY the blocks that have arrived, at most two a cycle
    for (genvar l = 0; l < 4; l++) begin : g_ingress
      always @(negedge sample_clk[u]) begin
        logic [65:0] out [2];
        int count;
        int p;
        p = 4 * u + l;
        out[0] = {$urandom, $urandom, $urandom};
        out[1] = {$urandom, $urandom, $urandom};
        count = 0;
        while (count < 2 && arrival(p, next_index[p]) <= $realtime) begin
          out[count] = make_block(p, next_index[p]);
          next_index[p]++;
          count++;
        end
        ing_block[u][l] = {out[1], out[0]};
        ing_valid[u][l] = (count == 2) ? 2'b11 : (count == 1) ? 2'b01 : 2'b00;
      end
    end

    // Check every egress block and time each overhead departure
    always @(negedge sample_clk[u]) begin
      if (rst_n && !done)
        check_egress(u);
    end

    // Time each armed epoch against the core copy reaching its target
    // The release is on time only when the epoch is armed at least one core
    // cycle before the core copy of the time of day reaches E + D - 2.
    bit          armed_before = 0;
    bit          slack_open = 0;
    realtime     core_rise = 0.0;
    realtime     armed_at = 0.0;
    realtime     tod_changed_at = 0.0;
    logic [47:0] tod_before = '0;
    logic [47:0] slack_target = '0;

    always @(posedge probe_clk)
      core_rise = $realtime;

    always @(negedge probe_clk) begin
      logic armed_now;
      logic [47:0] tod_now;
      armed_now = probe_armed;
      tod_now = probe_tod;
      if (tod_now != tod_before)
        tod_changed_at = core_rise;
      if (armed_now && !armed_before) begin
        armed_at = core_rise;
        slack_target = probe_target;
        slack_open = 1;

        // Date a target already reached from the last change of the copy
        if (tod_now >= slack_target) begin
          record_slack(u, tod_changed_at - real'(tod_now - slack_target) * TICK_NS - armed_at, slack_target);
          slack_open = 0;
        end
      end else if (slack_open && tod_now >= slack_target) begin
        record_slack(u, core_rise - armed_at, slack_target);
        slack_open = 0;
      end
      armed_before = armed_now;
      tod_before = tod_now;
    end

`ifdef SDF_FILE
    // Stop a netlist run at once when its flip-flops switch without delay,
    // because Icarus reads a file that names none of them without a complaint
    if (u == ROUTED) begin : g_delay_check
      initial begin
        @(posedge rst_n);
        @(probe_tod);
        note($sformatf("unit %0d time-of-day copy changes %0.4f ns after clk_core", u, $realtime - core_rise));
        if ($realtime - core_rise < 0.01) begin
          fail("the clock-to-output delay is under 10 ps, so the SDF delays were not annotated");
          $display("two_unit %s: FAIL, no SDF delays on the routed unit", case_name);
          $fatal(1, "two_unit %s failed", case_name);
        end
      end
    end
`endif
  end

  task automatic record_slack(input int u, input real slack, input logic [47:0] target);
    real period;
    period = mode_b ? 1.6 : 0.8888;
    slack_count[u]++;
    if (slack < least_slack[u])
      least_slack[u] = slack;
    note($sformatf("unit %0d epoch slack %0.3f ns, from armed to the core copy reaching E + D - 2 = %0d", u, slack,
                   target));
    if (slack < period - 0.01)
      fail($sformatf("unit %0d epoch slack %0.3f ns before its target %0d, less than one core cycle", u, slack,
                     target));
  endtask

  task automatic check_egress(input int u);
    for (int l = 0; l < 4; l++) begin
      int p;
      logic [1:0] valid;
      logic [131:0] blocks;
      p = 4 * u + l;
      valid = egr_valid[u][l];
      blocks = egr_block[u][l];
      if (valid != egr_valid[u][0])
        fail($sformatf("unit %0d PHY %0d valid %b differs from PHY %0d valid %b", u, p, valid, 4 * u,
                       egr_valid[u][0]));
      if (valid == 2'b10)
        fail($sformatf("unit %0d PHY %0d drives valid 10", u, p));
      for (int s = 0; s < 2; s++) begin
        logic [65:0] b;
        if (!valid[s])
          continue;
        b = blocks[66 * s +: 66];

        // Start the stream at the first overhead block to leave
        if (!started[p]) begin
          if (!is_overhead(b) || s != 0 || valid != 2'b01) begin
            fail($sformatf("PHY %0d released block %h before any overhead block", p, b));
            continue;
          end
          started[p] = 1;
          expected_index[p] = longint'(b[45:14]) * spacing;
          if (l == 0)
            note($sformatf("unit %0d aligned at position %0d", u, b[45:14]));
        end

        // Require the exact next block of the PHY
        if (b !== make_block(p, expected_index[p])) begin
          fail($sformatf("PHY %0d block %h where index %0d (%h) was due", p, b, expected_index[p],
                         make_block(p, expected_index[p])));
          if (b[65:62] == 4'hD)
            expected_index[p] = longint'(b[57:2]);
        end
        if (is_overhead(b)) begin
          int position;
          position = int'(b[45:14]);
          if (s != 0 || valid != 2'b01)
            fail($sformatf("PHY %0d overhead block of position %0d leaves with valid %b in slot %0d", p,
                           position, valid, s));
          record_departure(p, position, last_rise[u]);
        end
        expected_index[p]++;
      end
    end

    // Require the same next index on the four PHYs of the unit
    for (int l = 1; l < 4; l++) begin
      if (started[4 * u + l] && started[4 * u] && expected_index[4 * u + l] != expected_index[4 * u])
        fail($sformatf("PHY %0d next index %0d out of lockstep with PHY %0d next index %0d", 4 * u + l,
                       expected_index[4 * u + l], 4 * u, expected_index[4 * u]));
    end
  endtask

  // Measure the spread once all eight PHYs have released a position
  task automatic record_departure(input int p, input int position, input realtime at);
    real earliest;
    real latest;
    if (position < 0 || position >= PERIODS) begin
      fail($sformatf("PHY %0d overhead block of position %0d, beyond the far end's %0d periods", p, position,
                     PERIODS));
      return;
    end
    departure[p][position] = at;
    released_count[position]++;
    if (released_count[position] < PHYS)
      return;
    earliest = 1.0e18;
    latest = -1.0e18;
    for (int q = 0; q < PHYS; q++) begin
      if (departure[q][position] < earliest)
        earliest = departure[q][position];
      if (departure[q][position] > latest)
        latest = departure[q][position];
    end
    if (first_full < 0)
      first_full = position;
    last_full = position;
    positions_measured++;
    if (latest - earliest > worst_spread)
      worst_spread = latest - earliest;
    note($sformatf("position %0d left unit 0 at %0.3f ns, unit 1 at %0.3f ns, spread %0.3f ns", position,
                   departure[0][position], departure[4][position], latest - earliest));
    if (latest - earliest > TICK_NS)
      fail($sformatf("position %0d spread %0.3f ns exceeds one %0.1f ns tick", position, latest - earliest,
                     TICK_NS));
  endtask

  task automatic apb_read(input int u, input logic [11:0] address, output logic [31:0] data);
    @(posedge pclk);
    #1;
    paddr[u] = address;
    pwrite[u] = 1'b0;
    psel[u] = 1'b1;
    @(posedge pclk);
    #1;
    penable[u] = 1'b1;
    do
      @(posedge pclk);
    while (!pready[u]);
    data = prdata[u];
    if (pslverr[u])
      fail($sformatf("unit %0d read of %03h gave pslverr", u, address));
    #1;
    psel[u] = 1'b0;
    penable[u] = 1'b0;
  endtask

  task automatic apb_write(input int u, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #1;
    paddr[u] = address;
    pwdata[u] = data;
    pwrite[u] = 1'b1;
    psel[u] = 1'b1;
    @(posedge pclk);
    #1;
    penable[u] = 1'b1;
    do
      @(posedge pclk);
    while (!pready[u]);
    if (pslverr[u])
      fail($sformatf("unit %0d write of %03h gave pslverr", u, address));
    #1;
    psel[u] = 1'b0;
    penable[u] = 1'b0;
    pwrite[u] = 1'b0;
  endtask

  // Set RELEASE_DELAY on both units before the first position closes
  task automatic set_release_delay();
    logic [31:0] value;
    for (int u = 0; u < UNITS; u++) begin
      apb_write(u, 12'h008, 32'(release_delay));
      apb_read(u, 12'h008, value);
      if (value != 32'(release_delay))
        fail($sformatf("unit %0d RELEASE_DELAY reads %0d after a write of %0d", u, value, release_delay));
    end
    note($sformatf("RELEASE_DELAY %0d ticks on both units", release_delay));
  endtask

  // Check the registers of each unit after the run
  task automatic check_registers();
    logic [31:0] value;
    for (int u = 0; u < UNITS; u++) begin
      apb_read(u, 12'h01C, value);
      if (!value[0])
        fail($sformatf("unit %0d STATUS.ALIGNED is 0 at the end", u));
      apb_read(u, 12'h014, value);
      note($sformatf("unit %0d IRQ_STATUS %08h", u, value));
      if (value[15:12] != 0)
        note($sformatf("unit %0d buffer OVERFLOW on PHYs %b (PHY 3 to 0)", u, value[15:12]));
      if (value[19:0] != 0 || value[21] || value[23])
        fail($sformatf("unit %0d IRQ_STATUS %08h shows an error, no-epoch or unaligned event", u, value));
      apb_read(u, 12'h028, value);
      note($sformatf("unit %0d POSITIONS %0d", u, value[15:0]));
      apb_read(u, 12'h02C, value);
      if (value != 0)
        fail($sformatf("unit %0d MISSED_EPOCHS %0d", u, value));
      apb_read(u, 12'h030, value);
      if (value != 0)
        fail($sformatf("unit %0d PEER_ERRORS %0d", u, value));
      for (int l = 0; l < 4; l++) begin
        apb_read(u, 12'h070 + 12'(4 * l), value);
        note($sformatf("unit %0d PHY %0d skew %0.0f ns, largest fill level %0d blocks", u, 4 * u + l,
                       phy_skew_ns[4 * u + l], value[26:16]));
        if (int'(value[26:16]) > largest_fill)
          largest_fill = int'(value[26:16]);
      end
    end
  endtask

  // Run the case
  initial begin
    real limit_ns;
    #300;
    rst_n = 1'b1;
    note("resets released");
    if (release_delay > 0)
      set_release_delay();
    limit_ns = start_ns + real'(positions_wanted + 4) * 13200.0 + 2000.0;
    fork
      wait (positions_measured >= positions_wanted);
      #(limit_ns - $realtime);
    join_any
    done = 1;
    if (positions_measured < positions_wanted)
      fail($sformatf("only %0d positions left all eight PHYs by %0.0f ns", positions_measured, limit_ns));

    // Every position after the first must leave all eight PHYs
    foreach (released_count[position]) begin
      if (released_count[position] != 0 && released_count[position] != PHYS)
        fail($sformatf("position %0d left only %0d of %0d PHYs", position, released_count[position], PHYS));
    end
    if (first_full >= 0 && last_full - first_full + 1 != positions_measured)
      fail($sformatf("positions %0d to %0d are not all measured", first_full, last_full));
    #3000;
    check_registers();

    $display("RESULT two_unit %s spread_ns %0.2f max over %0d positions", case_name, worst_spread,
             positions_measured);
    $display("RESULT two_unit %s epoch_slack_ns %0.3f unit 0, %0.3f unit 1, over %0d and %0d epochs", case_name,
             least_slack[0], least_slack[1], slack_count[0], slack_count[1]);
    $display("RESULT two_unit %s largest_fill_blocks %0d", case_name, largest_fill);
    if (errors == 0) begin
      $display("two_unit %s: PASS", case_name);
      $finish;
    end else begin
      $display("two_unit %s: FAIL, %0d errors", case_name, errors);
      $fatal(1, "two_unit %s failed", case_name);
    end
  end

endmodule
