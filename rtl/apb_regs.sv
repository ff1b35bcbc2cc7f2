// APB registers, configuration and status

module apb_regs (
  input  logic            scan_enable,
  input  logic            pclk,
  input  logic            apb_rst_n,
  input  logic [11:0]     paddr,
  input  logic            psel,
  input  logic            penable,
  input  logic            pwrite,
  input  logic [31:0]     pwdata,
  input  logic [3:0]      pstrb,
  input  logic [2:0]      pprot,
  output logic [31:0]     prdata,
  output logic            pready,
  output logic            pslverr,
  output logic            irq,
  input  logic            clk,
  input  logic            rst_n,
  output logic            enable,
  output logic [9:0]      release_delay,
  output logic [5:0]      lead,
  output logic            realign,
  output logic            inject_arm,
  output logic [3:0]      inject_mask,
  output logic            inject_pair,
  output logic [8:0]      inject_bit,
  input  logic            aligned,
  input  logic            tod_valid,
  input  logic            rate,
  input  logic [3:0]      lock,
  input  logic [47:0]     epoch,
  input  logic [3:0][10:0] fill_level,
  input  logic [3:0][1:0] crc_errors,
  input  logic [3:0]      inject_pending,
  input  logic [3:0]      corrected,
  input  logic [3:0]      uncorrectable,
  input  logic [3:0]      overflow,
  input  logic [3:0]      underrun,
  input  logic            tod_jump,
  input  logic            position_epoch,
  input  logic            position_missed,
  input  logic            aligned_rise,
  input  logic            aligned_fall,
  input  logic [3:0]      peer_errors
);

  localparam logic [31:0] IDENTIFICATION = 32'h44534B01;
  localparam int CONFIG_WIDTH = 34;
  localparam logic [CONFIG_WIDTH-1:0] CONFIG_RESET = {4'b0001, 10'd48, 6'd40, 14'd0};
  localparam int SNAPSHOT_WIDTH = 408;
  localparam int FILL_AT = 240;
  localparam int PEAK_AT = 284;
  localparam int STATUS_AT = 328;
  localparam int EPOCH_AT = 335;
  localparam int EVENTS_AT = 383;
  localparam int ARM_AT = 407;

  // pclk side
  logic                      control_enable;
  logic [9:0]                delay_register;
  logic [5:0]                lead_register;
  logic [3:0]                mask_register;
  logic                      double_register;
  logic [8:0]                position_register;
  logic                      realign_toggle;
  logic                      arm_toggle;
  logic                      arm_pending;
  logic [23:0]               irq_status;
  logic [23:0]               irq_enable;
  logic                      steady;
  logic                      config_busy;
  logic                      snapshot_pulse;
  logic                      snapshot_taken;
  logic [SNAPSHOT_WIDTH-1:0] snapshot;
  logic                      snapshot_seen;
  logic [23:0]               snapshot_events;
  logic [9:0]                index;
  int unsigned               word_number;
  logic                      mapped;
  logic                      writable;
  logic [31:0]               read_value;
  logic                      start;
  logic                      commit;
  logic [23:0]               byte_mask;
  logic [23:0]               write_value;
  logic                      arm_write;

  // clk_core side
  logic                      config_pulse;
  logic [CONFIG_WIDTH-1:0]   config_word;
  logic                      configured;
  logic                      realign_seen;
  logic                      arm_seen;
  logic [2:0]                arm_travel;
  logic                      lanes_pending;
  logic                      arm_done;
  logic [14:0][15:0]         counter;
  logic [14:0][3:0]          increment;
  logic [3:0][10:0]          fill_peak;
  logic [3:0][10:0]          fill_peak_now;
  logic [3:0]                crc_error;
  logic [23:0]               events_now;
  logic [23:0]               events_held;
  logic                      snapshot_busy;
  logic                      snapshot_load;

  // Decode the word address
  assign index = paddr[11:2];
  assign word_number = 32'(index);

  always_comb begin
    mapped = 1'b1;
    writable = 1'b0;
    read_value = '0;
    case (index) inside
      10'd0: read_value = IDENTIFICATION;
      10'd1: begin
        read_value = {31'd0, control_enable};
        writable = 1'b1;
      end
      10'd2: begin
        read_value = {22'd0, delay_register};
        writable = 1'b1;
      end
      10'd3: begin
        read_value = {26'd0, lead_register};
        writable = 1'b1;
      end
      10'd4: begin
        read_value = {arm_pending, 14'd0, position_register, 3'd0, double_register, mask_register};
        writable = 1'b1;
      end
      10'd5: begin
        read_value = {8'd0, irq_status};
        writable = 1'b1;
      end
      10'd6: begin
        read_value = {8'd0, irq_enable};
        writable = 1'b1;
      end
      10'd7: read_value = {24'd0, snapshot[STATUS_AT+3 +: 4], 1'b0, snapshot[STATUS_AT +: 3]};
      10'd8: read_value = snapshot[EPOCH_AT +: 32];
      10'd9: read_value = {16'd0, snapshot[EPOCH_AT+32 +: 16]};
      [10'd10:10'd12]: read_value = {16'd0, snapshot[16*(word_number-10) +: 16]};
      [10'd16:10'd27]: read_value = {16'd0, snapshot[16*(word_number-13) +: 16]};
      [10'd28:10'd31]: read_value = {5'd0, snapshot[PEAK_AT+11*(word_number-28) +: 11],
                                     5'd0, snapshot[FILL_AT+11*(word_number-28) +: 11]};
      default: mapped = 1'b0;
    endcase
  end

  // Answer every transfer in its access phase
  // A setup phase that met the reset is answered one cycle late.
  assign start = psel && !(penable && pready);
  assign commit = psel && penable && pready && pwrite && writable;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= start;
      pslverr <= start && (!mapped || (pwrite && !writable));
      prdata <= (start && !pwrite) ? read_value : 32'd0;
    end
  end

  // Write the read-write registers by byte
  for (genvar b = 0; b < 3; b++) begin : gen_byte
    assign byte_mask[8*b +: 8] = {8{pstrb[b]}};
  end

  assign write_value = pwdata[23:0] & byte_mask;
  assign arm_write = pstrb[3] && pwdata[31];

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      control_enable <= 1'b1;
      delay_register <= 10'd48;
      lead_register <= 6'd40;
      mask_register <= '0;
      double_register <= 1'b0;
      position_register <= '0;
      realign_toggle <= 1'b0;
      arm_toggle <= 1'b0;
      arm_pending <= 1'b0;
    end else begin
      if (commit && (index == 10'd1) && pstrb[0]) begin
        control_enable <= pwdata[0];
        realign_toggle <= realign_toggle ^ pwdata[1];
      end
      if (commit && (index == 10'd2)) begin
        delay_register <= (delay_register & ~byte_mask[9:0]) | write_value[9:0];
      end
      if (commit && (index == 10'd3) && pstrb[0]) begin
        lead_register <= pwdata[5:0];
      end
      if (commit && (index == 10'd4) && !arm_pending) begin
        mask_register <= (mask_register & ~byte_mask[3:0]) | write_value[3:0];
        double_register <= pstrb[0] ? pwdata[4] : double_register;
        position_register <= (position_register & ~byte_mask[16:8]) | write_value[16:8];
        arm_toggle <= arm_toggle ^ arm_write;
        arm_pending <= arm_write;
      end else if (snapshot_pulse && (snapshot[ARM_AT] == arm_toggle)) begin
        arm_pending <= 1'b0;
      end
    end
  end

  // Enable interrupts by byte
  logic irq_enable_clk;

  clock_gate u_irq_enable_gate (
    .clk(pclk),
    .enable((commit && (index == 10'd6)) || !apb_rst_n),
    .test_enable(scan_enable),
    .gated_clk(irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk) begin
    if (!apb_rst_n) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= (irq_enable & ~byte_mask[23:0]) | write_value[23:0];
    end
  end

  // Clear interrupt bits by writing 1, with events taking priority
  // The first snapshot request taken after presetn repeats events that were
  // already taken, or finds no snapshot since a core reset, so it sets none.
  assign snapshot_events = (snapshot_pulse && snapshot_seen) ? snapshot[EVENTS_AT +: 24] : 24'd0;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      irq_status <= '0;
      snapshot_seen <= 1'b0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~((commit && (index == 10'd5)) ? write_value[23:0] : 24'd0)) | snapshot_events;
      if (snapshot_taken) begin
        snapshot_seen <= 1'b1;
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // Send the configuration to clk_core over and over
  // The first word after presetn is marked, so that clk_core takes its
  // toggles as they are instead of as a request.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      steady <= 1'b0;
    end else if (!config_busy) begin
      steady <= 1'b1;
    end
  end

  // A presetn alone delivers the reset values, not zeros
  held_data_sync #(
    .WIDTH(CONFIG_WIDTH),
    .RESET_VALUE(CONFIG_RESET)
  ) u_config (
    .scan_enable(scan_enable),
    .src_clk(pclk),
    .src_rst_n(apb_rst_n),
    .src_load(1'b1),
    .src_data({steady, realign_toggle, arm_toggle, control_enable, delay_register, lead_register,
               mask_register, double_register, position_register}),
    .src_busy(config_busy),
    .dst_clk(clk),
    .dst_rst_n(rst_n),
    .dst_pulse(config_pulse),
    .dst_data(config_word)
  );

  // Turn the toggles into single requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      configured <= 1'b0;
      realign_seen <= 1'b0;
      arm_seen <= 1'b0;
      realign <= 1'b0;
      inject_arm <= 1'b0;
    end else begin
      realign <= 1'b0;
      inject_arm <= 1'b0;
      if (config_pulse) begin
        configured <= 1'b1;
        realign_seen <= config_word[32];
        arm_seen <= config_word[31];
        if (configured && config_word[33]) begin
          realign <= config_word[32] != realign_seen;
          inject_arm <= config_word[31] != arm_seen;
        end
      end
    end
  end

  // Report an arm as done once every lane of its mask has applied it
  // The arm reaches the lanes two cycles after inject_arm, through the
  // controller's register, and the lanes' pending flags are registered here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_travel <= '0;
      lanes_pending <= 1'b0;
      arm_done <= 1'b0;
    end else begin
      arm_travel <= {arm_travel[1:0], inject_arm};
      lanes_pending <= |inject_pending;
      if (!inject_arm && (arm_travel == 3'd0) && !lanes_pending) begin
        arm_done <= arm_seen;
      end
    end
  end

  assign enable = config_word[30];
  assign release_delay = config_word[29:20];
  assign lead = config_word[19:14];
  assign inject_mask = config_word[13:10];
  assign inject_pair = config_word[9];
  assign inject_bit = config_word[8:0];

  // Count events
  always_comb begin
    increment[0] = {3'd0, position_epoch};
    increment[1] = {3'd0, position_missed};
    increment[2] = peer_errors;
    for (int n = 0; n < 4; n++) begin
      increment[3+n] = {2'd0, crc_errors[n]};
      increment[7+n] = {3'd0, corrected[n]};
      increment[11+n] = {3'd0, uncorrectable[n]};
    end
  end

  // Give each counter a gate that opens on its increments
  for (genvar n = 0; n < 15; n++) begin : gen_counter
    logic        counter_clk;
    logic [16:0] sum;
    logic [15:0] count;

    clock_gate u_counter_gate (
      .clk(clk),
      .enable((increment[n] != 4'd0) || !rst_n),
      .test_enable(scan_enable),
      .gated_clk(counter_clk)
    );

    assign sum = {1'b0, count} + {13'd0, increment[n]};

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end

    assign counter[n] = count;
  end

  // Track the largest level including the present one
  // The snapshot takes the same value, so it never shows a level above it.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      fill_peak_now[n] = (fill_level[n] > fill_peak[n]) ? fill_level[n] : fill_peak[n];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_peak <= '0;
    end else begin
      fill_peak <= fill_peak_now;
    end
  end

  // Hold events until a snapshot takes them
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      crc_error[n] = crc_errors[n] != 2'd0;
    end
  end

  assign events_now = {aligned_fall, aligned_rise, position_missed, tod_jump,
                       underrun, overflow, crc_error, uncorrectable, corrected};
  assign snapshot_load = !snapshot_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_held <= '0;
    end else if (snapshot_load) begin
      events_held <= events_now;
    end else begin
      events_held <= events_held | events_now;
    end
  end

  // Send snapshots to pclk over and over
  held_data_sync #(
    .WIDTH(SNAPSHOT_WIDTH)
  ) u_snapshot (
    .scan_enable(scan_enable),
    .src_clk(clk),
    .src_rst_n(rst_n),
    .src_load(snapshot_load),
    .src_data({arm_done, events_held, epoch, lock, rate, tod_valid, aligned, fill_peak_now, fill_level, counter}),
    .src_busy(snapshot_busy),
    .dst_clk(pclk),
    .dst_rst_n(apb_rst_n),
    .dst_pulse(snapshot_pulse),
    .dst_taken(snapshot_taken),
    .dst_data(snapshot)
  );

endmodule
