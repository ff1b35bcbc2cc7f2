`timescale 1ns/1ps
// Held-data crossings under a reset of one side

module held_reset_tb;

  localparam int LOCAL = 0;
  localparam int RESULT = 1;
  localparam int SNAPSHOT = 2;
  localparam int CONFIGURATION = 3;
  localparam int OFFSET = 4;
  localparam real RESET_NS = 160.0;
  localparam real RETRY_NS = 1500.0;
  localparam int TRIES = 4;
  localparam real REPLY_NS = 20.0;
  localparam logic [47:0] JUMP = 48'd1000;
  localparam real ARM_WAIT_NS = 2000.0;

  // Run options
  string transfer_name = "local";
  string side_name = "source";
  string mode_name = "a";
  int    transfer = LOCAL;
  bit    source_side = 1;
  bit    mode_b = 0;
  int    first_offset = 0;
  int    last_offset = -1;
  int    after_capture = 6;
  int    offset_after_capture = 12;
  real   limit_ns = 200000.0;
  real   settle_ns = 200.0;
  int    stride = 1;

  // Clocks, resets and static inputs
  logic pll_a = 1'b0;
  logic pll_b = 1'b0;
  logic clk_tod = 1'b0;
  logic clk_prx = 1'b0;
  logic pclk = 1'b0;
  logic core_clk;
  logic rst_core_n = 1'b0;
  logic rst_tod_n = 1'b0;
  logic rst_prx_n = 1'b0;
  logic presetn = 1'b0;
  logic rate_sel = 1'b0;
  logic [47:0] tod_count = 48'h0000_2000_0000;

  // Data ports
  logic [131:0] ing_block [4];
  logic [1:0]   ing_valid [4];
  logic [131:0] egr_block [4];
  logic [1:0]   egr_valid [4];
  logic [31:0]  prx_data = '0;
  logic         prx_valid = 1'b0;
  logic [31:0]  ptx_data;
  logic         ptx_valid;
  logic         clk_ptx;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic [18:0]  scan_out;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [3:0]   pstrb = '0;

  // Generate PLL A at 0.8888 ns on average on the 1 ps grid
  initial begin
    forever begin
      for (int i = 0; i < 5; i++) begin
        #0.444 pll_a = 1'b1;
        if (i == 4)
          #0.444 pll_a = 1'b0;
        else
          #0.445 pll_a = 1'b0;
      end
    end
  end

  always #0.8 pll_b = ~pll_b;

  initial begin
    #0.3;
    forever #1.6 clk_tod = ~clk_tod;
  end

  initial begin
    #1.67;
    forever #1.6 clk_prx = ~clk_prx;
  end

  initial begin
    #2.1;
    forever #5 pclk = ~pclk;
  end

  assign core_clk = rate_sel ? pll_b : pll_a;

  // Step the board count by one, or jump when asked
  bit jump_wanted = 0;

  always @(posedge clk_tod) begin
    tod_count <= tod_count + (jump_wanted ? JUMP : 48'd1);
    jump_wanted = 0;
  end

  // Design under test
  flexe_deskew dut (
    .clk_pll_a   (pll_a),
    .clk_pll_b   (pll_b),
    .clk_scan    (1'b0),
    .clk_tod     (clk_tod),
    .clk_prx     (clk_prx),
    .pclk        (pclk),
    .rst_core_n  (rst_core_n),
    .rst_tod_n   (rst_tod_n),
    .rst_prx_n   (rst_prx_n),
    .presetn     (presetn),
    .rate_sel    (rate_sel),
    .test_mode   (1'b0),
    .scan_enable (1'b0),
    .scan_in     (19'd0),
    .scan_out    (scan_out),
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
    .irq         (irq)
  );

  // Registers of the five crossings, from the RTL or the netlist
  logic         local_src_reset_n;
  logic         local_request;
  logic [61:0]  local_held;
  logic         local_dst_pulse;
  logic [61:0]  local_dst_data;
  logic [61:0]  local_mask;
  logic         result_src_reset_n;
  logic         result_request;
  logic [103:0] result_held;
  logic         result_dst_pulse;
  logic [103:0] result_dst_data;
  logic [103:0] result_mask;
  logic         snapshot_src_reset_n;
  logic         snapshot_request;
  logic [407:0] snapshot_held;
  logic         snapshot_dst_pulse;
  logic [407:0] snapshot_dst_data;
  logic [407:0] snapshot_mask;
  logic         configuration_src_reset_n;
  logic         configuration_request;
  logic [33:0]  configuration_held;
  logic         configuration_dst_pulse;
  logic [33:0]  configuration_dst_data;
  logic [33:0]  configuration_mask;
  logic         configuration_dst_reset_n;
  logic         offset_src_reset_n;
  logic         offset_request;
  logic [47:0]  offset_held;
  logic         offset_dst_pulse;
  logic [47:0]  offset_dst_data;
  logic [47:0]  offset_mask;
  logic         offset_dst_reset_n;
  logic         realign_action;
  logic         arm_action;
  logic         jump_action;

`ifdef NETLIST
  `include "netlist_probes.svh"
`else
  `include "rtl_probes.svh"
`endif

  logic judging = 1'b0;
  logic judging_repeated;

  // Judge the repeated crossings in their own cases only
  assign judging_repeated = judging && (transfer >= CONFIGURATION);

  held_monitor #(.INDEX(LOCAL), .WIDTH(62)) u_local_monitor (
    .src_clk     (core_clk),
    .dst_clk     (clk_tod),
    .src_reset_n (local_src_reset_n),
    .request     (local_request),
    .held        (local_held),
    .dst_pulse   (local_dst_pulse),
    .dst_data    (local_dst_data),
    .mask        (local_mask),
    .dst_reset_n (1'b1),
    .action      (1'b0),
    .judging     (judging)
  );

  held_monitor #(.INDEX(RESULT), .WIDTH(104)) u_result_monitor (
    .src_clk     (clk_tod),
    .dst_clk     (core_clk),
    .src_reset_n (result_src_reset_n),
    .request     (result_request),
    .held        (result_held),
    .dst_pulse   (result_dst_pulse),
    .dst_data    (result_dst_data),
    .mask        (result_mask),
    .dst_reset_n (1'b1),
    .action      (1'b0),
    .judging     (judging)
  );

  held_monitor #(.INDEX(SNAPSHOT), .WIDTH(408)) u_snapshot_monitor (
    .src_clk     (core_clk),
    .dst_clk     (pclk),
    .src_reset_n (snapshot_src_reset_n),
    .request     (snapshot_request),
    .held        (snapshot_held),
    .dst_pulse   (snapshot_dst_pulse),
    .dst_data    (snapshot_dst_data),
    .mask        (snapshot_mask),
    .dst_reset_n (1'b1),
    .action      (1'b0),
    .judging     (judging)
  );

  held_monitor #(.INDEX(CONFIGURATION), .WIDTH(34), .REPEATED(1'b1)) u_configuration_monitor (
    .src_clk     (pclk),
    .dst_clk     (core_clk),
    .src_reset_n (configuration_src_reset_n),
    .request     (configuration_request),
    .held        (configuration_held),
    .dst_pulse   (configuration_dst_pulse),
    .dst_data    (configuration_dst_data),
    .mask        (configuration_mask),
    .dst_reset_n (configuration_dst_reset_n),
    .action      (realign_action || arm_action),
    .judging     (judging_repeated)
  );

  held_monitor #(.INDEX(OFFSET), .WIDTH(48), .REPEATED(1'b1)) u_offset_monitor (
    .src_clk     (clk_tod),
    .dst_clk     (core_clk),
    .src_reset_n (offset_src_reset_n),
    .request     (offset_request),
    .held        (offset_held),
    .dst_pulse   (offset_dst_pulse),
    .dst_data    (offset_dst_data),
    .mask        (offset_mask),
    .dst_reset_n (offset_dst_reset_n),
    .action      (jump_action),
    .judging     (judging_repeated)
  );

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("[%0.3f ns] ERROR %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // Overhead block of a position, CRC-16 x^16+x^12+x^5+1 over bits 49:2
  function automatic logic [65:0] overhead_block(input int phy, input int position);
    logic [65:0] b;
    logic [15:0] crc;
    logic feedback;
    b = '0;
    b[1:0] = 2'b10;
    b[9:2] = 8'h4B;
    b[13:10] = 4'h5;
    b[45:14] = 32'(position);
    b[49:46] = 4'(phy);
    crc = '0;
    for (int i = 2; i <= 49; i++) begin
      feedback = crc[15] ^ b[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    b[65:50] = crc;
    return b;
  endfunction

  // Send one data block a cycle on every PHY, and an overhead block on all
  // four in the same cycle when asked
  bit overhead_wanted = 0;
  int positions_sent = 0;
  int block_count = 0;

  always @(negedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (overhead_wanted) begin
        ing_block[p] = {66'd0, overhead_block(p, positions_sent)};
        ing_valid[p] = 2'b01;
      end else begin
        ing_block[p] = {66'd0, 4'hD, 4'(p), 24'(block_count), 32'(block_count) * 32'h9E3779B1, 2'b01};
        ing_valid[p] = 2'b01;
      end
    end
    if (overhead_wanted)
      positions_sent++;
    overhead_wanted = 0;
    block_count++;
  end

  // Answer each local timestamp as the sister chip, one tick later
  logic [31:0] reply_word [8];
  realtime     reply_due [8];
  int          reply_head = 0;
  int          reply_tail = 0;
  bit          high_pending = 0;
  logic [23:0] high_half;
  int          timestamps_sent = 0;

  task automatic queue_reply(input logic [31:0] word, input realtime due);
    reply_word[reply_tail % 8] = word;
    reply_due[reply_tail % 8] = due;
    reply_tail++;
  endtask

  // Check that each peer word carries the last word taken by clk_tod
  int captures_sent = 0;

  task automatic check_peer_word(input bit has_timestamp, input logic [47:0] timestamp);
    if (!judging)
      return;
    if (u_local_monitor.captures == captures_sent)
      fail($sformatf("local: ptx sent a word after no new word was taken"));
    else if (u_local_monitor.taken[48] !== has_timestamp
             || (has_timestamp && timestamp !== u_local_monitor.taken[47:0]))
      fail($sformatf("local: ptx sent %s %h, the word taken is %h", has_timestamp ? "timestamp" : "no timestamp",
                     timestamp, u_local_monitor.taken));
    captures_sent = u_local_monitor.captures;
  endtask

  always @(negedge clk_ptx) begin
    logic [47:0] timestamp;
    if (ptx_valid === 1'b1) begin
      case (ptx_data[31:30])
        2'b01: begin
          high_pending = 1;
          high_half = ptx_data[23:0];
        end
        2'b10: begin
          if (high_pending) begin
            timestamp = {high_half, ptx_data[23:0]};
            timestamps_sent++;
            check_peer_word(1, timestamp);
            timestamp = timestamp + 48'd1;
            queue_reply({2'b01, mode_b, 5'd0, timestamp[47:24]}, $realtime + REPLY_NS);
            queue_reply({2'b10, mode_b, 5'd0, timestamp[23:0]}, $realtime + REPLY_NS);
          end
          high_pending = 0;
        end
        2'b11: begin
          check_peer_word(0, '0);
          queue_reply({2'b11, mode_b, 29'd0}, $realtime + REPLY_NS);
          high_pending = 0;
        end
        default: high_pending = 0;
      endcase
    end else begin
      high_pending = 0;
    end
  end

  always @(negedge clk_prx) begin
    if (reply_head != reply_tail && reply_due[reply_head % 8] <= $realtime) begin
      prx_data = reply_word[reply_head % 8];
      prx_valid = 1'b1;
      reply_head++;
    end else begin
      prx_data = '0;
      prx_valid = 1'b0;
    end
  end

  // Clocks of the crossing under test and of its reset
  task automatic source_edges(input int count);
    repeat (count) begin
      case (transfer)
        RESULT, OFFSET: @(posedge clk_tod);
        CONFIGURATION: @(posedge pclk);
        default: @(posedge core_clk);
      endcase
    end
  endtask

  task automatic reset_clock_edges(input int count);
    if (source_side) begin
      source_edges(count);
    end else begin
      repeat (count) begin
        case (transfer)
          LOCAL: @(posedge clk_tod);
          SNAPSHOT: @(posedge pclk);
          default: @(posedge core_clk);
        endcase
      end
    end
  endtask

  task automatic set_reset(input logic level);
    case (transfer)
      LOCAL: if (source_side) rst_core_n = level; else rst_tod_n = level;
      RESULT: if (source_side) rst_tod_n = level; else rst_core_n = level;
      SNAPSHOT: if (source_side) rst_core_n = level; else presetn = level;
      CONFIGURATION: if (source_side) presetn = level; else rst_core_n = level;
      default: if (source_side) rst_tod_n = level; else rst_core_n = level;
    endcase
  endtask

  function automatic int loads();
    case (transfer)
      LOCAL: return u_local_monitor.loads;
      RESULT: return u_result_monitor.loads;
      SNAPSHOT: return u_snapshot_monitor.loads;
      CONFIGURATION: return u_configuration_monitor.loads;
      default: return u_offset_monitor.loads;
    endcase
  endfunction

  function automatic int captures_of(input int load);
    case (transfer)
      LOCAL: return u_local_monitor.captures_of[load % 1024];
      RESULT: return u_result_monitor.captures_of[load % 1024];
      SNAPSHOT: return u_snapshot_monitor.captures_of[load % 1024];
      CONFIGURATION: return u_configuration_monitor.captures_of[load % 1024];
      default: return u_offset_monitor.captures_of[load % 1024];
    endcase
  endfunction

  function automatic realtime load_time();
    case (transfer)
      LOCAL: return u_local_monitor.load_time;
      RESULT: return u_result_monitor.load_time;
      SNAPSHOT: return u_snapshot_monitor.load_time;
      CONFIGURATION: return u_configuration_monitor.load_time;
      default: return u_offset_monitor.load_time;
    endcase
  endfunction

  function automatic int crossing_failures();
    case (transfer)
      LOCAL: return u_local_monitor.failures;
      RESULT: return u_result_monitor.failures;
      SNAPSHOT: return u_snapshot_monitor.failures;
      CONFIGURATION: return u_configuration_monitor.failures;
      default: return u_offset_monitor.failures;
    endcase
  endfunction

  function automatic int monitor_failures();
    return u_local_monitor.failures + u_result_monitor.failures + u_snapshot_monitor.failures
           + u_configuration_monitor.failures + u_offset_monitor.failures;
  endfunction

  // Start a transfer and wait for its request, sending the overhead blocks
  // or the time-of-day jump again if the unit was not ready for them
  bit load_seen;

  int tested_load;
  realtime tested_time;

  task automatic next_load();
    int loads_before;
    realtime deadline;
    loads_before = loads();
    load_seen = 0;
    for (int attempt = 0; attempt < TRIES && !load_seen; attempt++) begin
      if (attempt > 0 && transfer == OFFSET)
        note($sformatf("%s: no request yet, time of day jumped again", transfer_name));
      else if (attempt > 0)
        note($sformatf("%s: no request yet, overhead blocks sent again", transfer_name));
      if (transfer == OFFSET)
        jump_wanted = 1;
      else if (transfer != SNAPSHOT && transfer != CONFIGURATION)
        overhead_wanted = 1;
      deadline = $realtime + RETRY_NS;
      while (!load_seen && $realtime < deadline) begin
        source_edges(1);
        #0.2;
        load_seen = loads() > loads_before;
      end
    end
    tested_load = loads();
    tested_time = load_time();
    if (!load_seen)
      fail($sformatf("%s: no request within %0d tries of %0.0f ns", transfer_name, TRIES, RETRY_NS));
  endtask

  // Source edges from the request to the capture, for the sweep's length
  int capture_cycles;
  int cycle_edges;

  task automatic measure_transfer();
    realtime deadline;
    next_load();
    capture_cycles = 0;
    deadline = $realtime + RETRY_NS;
    while (captures_of(tested_load) == 0 && $realtime < deadline) begin
      reset_clock_edges(1);
      #0.2;
      capture_cycles++;
    end
    if (captures_of(tested_load) == 0)
      fail($sformatf("%s: the request of %0.3f ns was never taken", transfer_name, tested_time));
    else
      note($sformatf("%s: taken within %0d edges of the reset's clock after the request", transfer_name,
                     capture_cycles));

    // Count on to the next request of the configuration, which is sent over
    // and over
    cycle_edges = capture_cycles;
    if (transfer == CONFIGURATION) begin
      while (loads() == tested_load && $realtime < deadline) begin
        reset_clock_edges(1);
        #0.2;
        cycle_edges++;
      end
      note($sformatf("%s: next request within %0d edges of the reset's clock", transfer_name, cycle_edges));
    end
  endtask

  // Drive one APB transfer, each phase just after a pclk edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    @(posedge pclk);
    #0.1;
    paddr = address;
    pwrite = write;
    pwdata = data;
    pstrb = write ? 4'hF : 4'h0;
    psel = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #0.1;
    penable = 1'b1;
    @(negedge pclk);
    while (pready !== 1'b1)
      @(negedge pclk);
    value = prdata;
    @(posedge pclk);
    #0.1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pstrb = 4'h0;
  endtask

  // Wait until ERR_INJECT.ARM reads 0, so that an arm is accepted
  task automatic wait_arm_done();
    logic [31:0] value;
    realtime deadline;
    deadline = $realtime + ARM_WAIT_NS;
    apb_access(1'b0, 12'h010, 32'd0, value);
    while (value[31] !== 1'b0 && $realtime < deadline)
      apb_access(1'b0, 12'h010, 32'd0, value);
    if (value[31] !== 1'b0)
      fail($sformatf("configuration: ERR_INJECT reads %h after %0.0f ns", value, ARM_WAIT_NS));
  endtask

  // Name the configuration registers written
  function automatic logic [11:0] register_address(input int choice);
    case (choice)
      0: return 12'h004;
      1: return 12'h008;
      2: return 12'h00C;
      default: return 12'h010;
    endcase
  endfunction

  function automatic string register_name(input int choice);
    case (choice)
      0: return "CONTROL";
      1: return "RELEASE_DELAY";
      2: return "LEAD";
      default: return "ERR_INJECT";
    endcase
  endfunction

  // Count the writes and the actions on them
  int realign_writes = 0;
  int arm_writes = 0;
  int realign_actions = 0;
  int arm_actions = 0;
  logic [9:0] delay_written = 10'd48;
  logic [5:0] lead_written = 6'd40;

  always @(posedge core_clk) begin
    #0.1;
    if (judging_repeated) begin
      if (realign_action === 1'b1)
        realign_actions++;
      if (arm_action === 1'b1)
        arm_actions++;
    end
  end

  // Write one configuration register near the end of rst_core_n
  // The registers take turns, and the write moves from four pclk cycles
  // before the end of the reset to two after it.
  task automatic write_near_reset_end(input int index);
    int choice;
    int shift;
    logic [31:0] data;
    logic [31:0] value;
    realtime reset_end;
    choice = index % 4;
    shift = (index % 7) - 4;
    case (choice)
      0: data = 32'h0000_0003;
      1: begin
        delay_written = (delay_written == 10'd48) ? 10'd47 : 10'd48;
        data = {22'd0, delay_written};
      end
      2: begin
        lead_written = (lead_written == 6'd40) ? 6'd39 : 6'd40;
        data = {26'd0, lead_written};
      end
      default: data = 32'h8000_0000;
    endcase
    reset_end = $realtime + RESET_NS;
    #(RESET_NS + 10.0 * shift - 25.0);
    apb_access(1'b1, register_address(choice), data, value);
    if (choice == 0)
      realign_writes++;
    if (choice == 3)
      arm_writes++;
    note($sformatf("configuration: %s written with %h at %0.1f ns from the end of rst_core_n", register_name(choice),
                   data, $realtime - 0.1 - reset_end));
  endtask

  // Check that each REALIGN and ARM write acted once and the last values
  // written arrived
  task automatic check_configuration(input int offset);
    logic [33:0] fields;
    logic [33:0] wanted;
    if (realign_actions != realign_writes)
      fail($sformatf("configuration: offset %0d: REALIGN written %0d times, %0d realign actions", offset,
                     realign_writes, realign_actions));
    if (arm_actions != arm_writes)
      fail($sformatf("configuration: offset %0d: ARM written %0d times, %0d arm actions", offset, arm_writes,
                     arm_actions));
    realign_actions = 0;
    arm_actions = 0;
    realign_writes = 0;
    arm_writes = 0;
    fields = 34'd0;
    fields[29:14] = '1;
    fields = fields & configuration_mask;
    wanted = 34'd0;
    wanted[29:20] = delay_written;
    wanted[19:14] = lead_written;
    if (((configuration_dst_data ^ wanted) & fields) !== 34'd0)
      fail($sformatf("configuration: offset %0d: clk_core holds RELEASE_DELAY %0d and LEAD %0d, written %0d and %0d",
                     offset, configuration_dst_data[29:20], configuration_dst_data[19:14], delay_written,
                     lead_written));
  endtask

  // Sweep the reset over the transfer
  int intact = 0;
  int nothing = 0;
  int swept = 0;
  string reset_name;

  bit writing = 0;

  initial begin
    int failures_before;
    int errors_before;
    void'($value$plusargs("transfer=%s", transfer_name));
    void'($value$plusargs("side=%s", side_name));
    void'($value$plusargs("mode=%s", mode_name));
    void'($value$plusargs("first=%d", first_offset));
    void'($value$plusargs("last=%d", last_offset));
    void'($value$plusargs("after=%d", after_capture));
    void'($value$plusargs("stride=%d", stride));
    void'($value$plusargs("limit_ns=%f", limit_ns));
    void'($value$plusargs("settle_ns=%f", settle_ns));
    if (transfer_name == "local") begin
      transfer = LOCAL;
    end else if (transfer_name == "result") begin
      transfer = RESULT;
    end else if (transfer_name == "snapshot") begin
      transfer = SNAPSHOT;
    end else if (transfer_name == "configuration") begin
      transfer = CONFIGURATION;
    end else if (transfer_name == "offset") begin
      transfer = OFFSET;
    end else begin
      fail($sformatf("unknown transfer %s", transfer_name));
      $finish;
    end
    source_side = side_name == "source";
    writing = transfer == CONFIGURATION && !source_side;
    mode_b = mode_name == "b";
    rate_sel = mode_b;
    case (transfer)
      LOCAL: reset_name = source_side ? "rst_core_n" : "rst_tod_n";
      RESULT: reset_name = source_side ? "rst_tod_n" : "rst_core_n";
      SNAPSHOT: reset_name = source_side ? "rst_core_n" : "presetn";
      CONFIGURATION: reset_name = source_side ? "presetn" : "rst_core_n";
      default: reset_name = source_side ? "rst_tod_n" : "rst_core_n";
    endcase
    note($sformatf("held_reset: %s crossing, %s reset alone (%s), mode %s", transfer_name, side_name,
                   reset_name, mode_name));

    // Release every reset together, then bring each crossing through once
    #200;
    rst_core_n = 1'b1;
    rst_tod_n = 1'b1;
    rst_prx_n = 1'b1;
    presetn = 1'b1;
    #settle_ns;
    overhead_wanted = 1;
    #settle_ns;
    judging = 1'b1;
    measure_transfer();
    if (last_offset < 0) begin
      if (transfer == OFFSET && !source_side)
        last_offset = capture_cycles + offset_after_capture;
      else if (transfer == CONFIGURATION && cycle_edges > capture_cycles + after_capture)
        last_offset = cycle_edges;
      else
        last_offset = capture_cycles + after_capture;
    end
    note($sformatf("held_reset: sweeping %s from %0d to %0d edges after the request, in steps of %0d", reset_name,
                   first_offset, last_offset, stride));

    for (int offset = first_offset; offset <= last_offset; offset += stride) begin
      failures_before = crossing_failures();
      errors_before = errors;
      if (writing && (offset % 4) == 3)
        wait_arm_done();
      next_load();
      if (!load_seen)
        break;
      reset_clock_edges(offset);
      #0.1;
      set_reset(1'b0);
      fork
        begin
          #RESET_NS;
          set_reset(1'b1);
        end
        if (writing)
          write_near_reset_end(offset);
      join
      #settle_ns;
      swept++;
      if (transfer == CONFIGURATION)
        check_configuration(offset);
      if (crossing_failures() > failures_before || (transfer >= CONFIGURATION && errors > errors_before)) begin
        if (transfer >= CONFIGURATION)
          note($sformatf("offset %0d: FAIL, see the errors above", offset));
        else
          note($sformatf("offset %0d: FAIL, the destination took a word that was not held", offset));
      end else if (captures_of(tested_load) > 0) begin
        intact++;
        note($sformatf("offset %0d: the held word arrived intact", offset));
      end else begin
        nothing++;
        note($sformatf("offset %0d: nothing arrived", offset));
      end
    end

    // The crossing must still work after the last reset
    measure_transfer();

    errors += monitor_failures();
    $display("RESULT held_reset %s %s mode_%s offsets %0d intact %0d nothing %0d errors %0d timestamps %0d",
             transfer_name, side_name, mode_name, swept, intact, nothing, errors, timestamps_sent);
    if (errors == 0)
      $display("held_reset %s %s mode_%s: PASS", transfer_name, side_name, mode_name);
    else
      $display("held_reset %s %s mode_%s: FAIL", transfer_name, side_name, mode_name);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #1;
    #(limit_ns - 1.0);
    fail($sformatf("time limit of %0.0f ns reached", limit_ns));
    $display("held_reset %s %s mode_%s: FAIL", transfer_name, side_name, mode_name);
    $finish;
  end

endmodule
