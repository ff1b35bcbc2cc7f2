`timescale 1ns/100fs
// Repeated held-data crossing under a destination reset

module held_data_sync_tb;

  localparam int WIDTH = 34;
  localparam real SOURCE_HALF = 5.0;
  localparam real DESTINATION_HALF = 0.4444;
  localparam real DESTINATION_PERIOD = 2.0 * DESTINATION_HALF;
  localparam real RESET_NS = 160.0;
  localparam real PHASE_STEP = 0.291;
  localparam real SETTLE_NS = 100.0;

  // A load in the first source edges of the destination reset is allowed,
  // because the source sees that reset only through a synchronizer.
  localparam int SEEING_EDGES = 3;

  int phases = 100;

  logic             src_clk = 1'b0;
  logic             dst_clk = 1'b0;
  logic             src_rst_n = 1'b0;
  logic             dst_rst_n = 1'b0;
  logic [WIDTH-1:0] src_data = '0;
  logic             src_busy;
  logic             dst_pulse;
  logic             dst_taken;
  logic [WIDTH-1:0] dst_data;
  logic             dst_arriving;
  logic [WIDTH-1:0] arriving_data;

  initial begin
    #1.37;
    forever #SOURCE_HALF src_clk = ~src_clk;
  end

  initial begin
    #0.05;
    forever #DESTINATION_HALF dst_clk = ~dst_clk;
  end

  // Offer a new word in every source cycle
  always @(posedge src_clk)
    src_data <= src_data + 1'b1;

  held_data_sync #(
    .WIDTH(WIDTH),
    .REPEAT_AFTER_RESET(1'b1)
  ) u_sync (
    .scan_enable  (1'b0),
    .src_clk      (src_clk),
    .src_rst_n    (src_rst_n),
    .src_load     (1'b1),
    .src_data     (src_data),
    .src_busy     (src_busy),
    .dst_clk      (dst_clk),
    .dst_rst_n    (dst_rst_n),
    .dst_pulse    (dst_pulse),
    .dst_taken    (dst_taken),
    .dst_data     (dst_data),
    .dst_arriving (dst_arriving),
    .arriving_data(arriving_data)
  );

  int errors = 0;
  int phase = -1;
  bit judging = 1'b0;

  function automatic void fail(string text);
    errors++;
    $display("[%0.4f ns] ERROR phase %0d: %s", $realtime, phase, text);
  endfunction

  // Record each load, its word and time
  int      loads = 0;
  realtime load_time [int];
  int      load_of [logic [WIDTH-1:0]];
  realtime held_changed = 0.0;
  logic    request_before = 1'b0;
  logic [SEEING_EDGES-1:0] reset_seen_edges = '0;
  int      loads_in_reset = 0;

  always @(posedge src_clk) begin
    logic in_reset_now;
    realtime edge_time;
    edge_time = $realtime;
    in_reset_now = !dst_rst_n;
    #0.01;
    if (u_sync.request !== request_before) begin
      loads++;
      load_time[loads] = edge_time;
      held_changed = edge_time;
      load_of[u_sync.held] = loads;
      if (judging && (&reset_seen_edges)) begin
        loads_in_reset++;
        fail($sformatf("load %0d of %h while the destination was in reset for %0d source edges", loads,
                       u_sync.held, SEEING_EDGES));
      end
    end
    request_before = u_sync.request;
    reset_seen_edges = {reset_seen_edges[SEEING_EDGES-2:0], in_reset_now};
  end

  // Check every word that the destination takes
  int      held_at_reset = 0;
  bit      after_reset = 1'b0;
  int      repeated = -1;
  int      takes_after_reset = 0;
  int      late_captures = 0;
  int      wrong_repeats = 0;

  always @(posedge dst_clk) begin
    realtime capture_time;
    int taken_load;
    capture_time = $realtime;
    #0.01;
    if (judging && dst_pulse === 1'b1) begin
      if (!load_of.exists(dst_data)) begin
        fail($sformatf("took %h, which was never held", dst_data));
      end else begin
        taken_load = load_of[dst_data];
        if (capture_time - held_changed < DESTINATION_PERIOD - 0.001) begin
          late_captures++;
          fail($sformatf("took load %0d (%h) %0.0f ps after the held word changed", taken_load, dst_data,
                         1000.0 * (capture_time - held_changed)));
        end
        if (after_reset) begin
          if (taken_load != held_at_reset) begin
            wrong_repeats++;
            fail($sformatf("the first take after the reset is load %0d, the word held at the reset is load %0d",
                           taken_load, held_at_reset));
          end
          repeated = taken_load;
          after_reset = 1'b0;
        end else if (taken_load == repeated) begin
          fail($sformatf("load %0d taken again after its repeat", taken_load));
        end
        takes_after_reset++;
      end
    end
  end

  // Sweep the destination reset over the source cycle
  int phases_loading = 0;
  int phases_late = 0;
  int phases_wrong = 0;

  initial begin
    int loads_before;
    int late_before;
    int wrong_before;
    int errors_before;
    realtime reset_start;
    void'($value$plusargs("phases=%d", phases));
    $display("held_data_sync: %0d-bit word repeated after reset, source %0.1f ns loading in every free cycle, destination %0.4f ns",
             WIDTH, 2.0 * SOURCE_HALF, DESTINATION_PERIOD);
    $display("held_data_sync: destination reset of %0.0f ns at %0d phases %0.0f ps apart", RESET_NS, phases,
             1000.0 * PHASE_STEP);

    #100;
    src_rst_n = 1'b1;
    dst_rst_n = 1'b1;
    #SETTLE_NS;
    judging = 1'b1;

    for (phase = 0; phase < phases; phase++) begin
      loads_before = loads_in_reset;
      late_before = late_captures;
      wrong_before = wrong_repeats;
      errors_before = errors;

      // Assert the reset after a destination edge, PHASE_STEP later after a
      // load each time
      @(u_sync.request);
      #(PHASE_STEP * phase);
      @(posedge dst_clk);
      #0.01;
      dst_rst_n = 1'b0;
      reset_start = $realtime;
      repeat (SEEING_EDGES) @(posedge src_clk);
      #0.02;
      held_at_reset = loads;
      #(RESET_NS - ($realtime - reset_start));
      @(posedge dst_clk);
      #0.01;
      after_reset = 1'b1;
      takes_after_reset = 0;
      dst_rst_n = 1'b1;
      #SETTLE_NS;

      if (takes_after_reset < 2)
        fail($sformatf("%0d words taken in the %0.0f ns after the reset", takes_after_reset, SETTLE_NS));
      if (loads_in_reset > loads_before)
        phases_loading++;
      if (late_captures > late_before)
        phases_late++;
      if (wrong_repeats > wrong_before)
        phases_wrong++;
      if (errors > errors_before)
        $display("held_data_sync: phase %0d (%0.3f ns): FAIL, %0d loads in reset, %0d early captures", phase,
                 PHASE_STEP * phase, loads_in_reset - loads_before, late_captures - late_before);
      else
        $display("held_data_sync: phase %0d (%0.3f ns): repeat taken", phase, PHASE_STEP * phase);
    end

    $display("RESULT held_data_sync phases %0d loading_in_reset %0d early_capture %0d not_repeat %0d errors %0d",
             phases, phases_loading, phases_late, phases_wrong, errors);
    if (errors == 0)
      $display("held_data_sync: PASS");
    else
      $display("held_data_sync: FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #100000;
    $display("held_data_sync: ERROR time limit reached");
    $display("held_data_sync: FAIL");
    $finish;
  end

endmodule
