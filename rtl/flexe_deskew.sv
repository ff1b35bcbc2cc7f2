// FlexE group deskew unit

module flexe_deskew #(
  parameter int STAGING_DEPTH = 1
) (
  input  logic clk_pll_a,
  input  logic clk_pll_b,
  input  logic clk_scan,
  input  logic clk_tod,
  input  logic clk_prx,
  input  logic pclk,
  input  logic rst_core_n,
  input  logic rst_tod_n,
  input  logic rst_prx_n,
  input  logic presetn,
  input  logic rate_sel,
  input  logic test_mode,
  input  logic scan_enable,
  input  logic [18:0] scan_in,
  output logic [18:0] scan_out,
  input  logic [131:0] ing0_block,
  input  logic [1:0] ing0_valid,
  input  logic [131:0] ing1_block,
  input  logic [1:0] ing1_valid,
  input  logic [131:0] ing2_block,
  input  logic [1:0] ing2_valid,
  input  logic [131:0] ing3_block,
  input  logic [1:0] ing3_valid,
  output logic [131:0] egr0_block,
  output logic [1:0] egr0_valid,
  output logic [131:0] egr1_block,
  output logic [1:0] egr1_valid,
  output logic [131:0] egr2_block,
  output logic [1:0] egr2_valid,
  output logic [131:0] egr3_block,
  output logic [1:0] egr3_valid,
  input  logic [47:0] tod_count,
  input  logic [31:0] prx_data,
  input  logic prx_valid,
  output logic [31:0] ptx_data,
  output logic ptx_valid,
  output logic clk_ptx,
  input  logic [11:0] paddr,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0] pstrb,
  input  logic [2:0] pprot,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  output logic irq
);

  logic clk_core;
  logic edge_from_b;
  logic core_rst_n;
  logic tod_rst_n_sync;
  logic prx_rst_n_sync;
  logic apb_rst_n;

  logic [47:0] tod;
  logic        tod_valid;
  logic        tod_jump;

  logic             write_slot;
  logic [1:0]       release_count;
  logic             release_oh;
  logic             flush;
  logic             mode_b;
  logic [3:0]       inject;
  logic             inject_double;
  logic [8:0]       inject_position;

  logic [3:0]        oh_seen;
  logic [3:0]        oh_crc_ok;
  logic [3:0][47:0]  oh_timestamp;
  logic [3:0][1:0]   crc_errors;
  logic [3:0]        anchored;
  logic [3:0]        inject_pending;
  logic [3:0]        lock;
  logic [3:0][15:0]  written;
  logic [3:0][10:0]  fill_level;
  logic [3:0]        overflow;
  logic [3:0]        underrun;
  logic [3:0]        marker_error;
  logic [3:0]        corrected;
  logic [3:0]        uncorrectable;

  logic        enable;
  logic [9:0]  release_delay;
  logic [5:0]  lead;
  logic        realign;
  logic        inject_arm;
  logic [3:0]  inject_mask;
  logic        inject_pair;
  logic [8:0]  inject_bit;

  logic        aligned;
  logic        position_epoch;
  logic        position_missed;
  logic        aligned_rise;
  logic        aligned_fall;
  logic [3:0]  peer_errors;
  logic [47:0] epoch;

  logic        tx_send;
  logic        tx_has_timestamp;
  logic [47:0] tx_timestamp;
  logic        rx_reset;
  logic        rx_timestamp_valid;
  logic [47:0] rx_timestamp;
  logic        rx_none;
  logic        rx_rate;
  logic [1:0]  rx_errors;
  logic        tx_rate;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Clocks and resets
  clock_reset u_clock_reset (
    .clk_pll_a(clk_pll_a),
    .clk_pll_b(clk_pll_b),
    .clk_scan(clk_scan),
    .rate_sel(rate_sel),
    .test_mode(test_mode),
    .rst_core_n(rst_core_n),
    .rst_tod_n(rst_tod_n),
    .rst_prx_n(rst_prx_n),
    .presetn(presetn),
    .clk_tod(clk_tod),
    .clk_prx(clk_prx),
    .pclk(pclk),
    .clk_core(clk_core),
    .edge_from_b(edge_from_b),
    .core_rst_n(core_rst_n),
    .tod_rst_n_sync(tod_rst_n_sync),
    .prx_rst_n_sync(prx_rst_n_sync),
    .apb_rst_n(apb_rst_n)
  );

  // Register the core reset beside each unit
  // Each lane registers its own copies. The copies are kept, because
  // synthesis would otherwise merge them into one register.
  logic tod_core_rst_n;
  logic align_rst_n;
  logic apb_core_rst_n;

  (* keep *) always_ff @(posedge clk_core) begin
    tod_core_rst_n <= core_rst_n;
  end

  (* keep *) always_ff @(posedge clk_core) begin
    align_rst_n <= core_rst_n;
  end

  (* keep *) always_ff @(posedge clk_core) begin
    apb_core_rst_n <= core_rst_n;
  end

  // PHY lane 0
  phy_lane #(
    .STAGING_DEPTH(STAGING_DEPTH)
  ) u_lane0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .ing_block(ing0_block),
    .ing_valid(ing0_valid),
    .egr_block(egr0_block),
    .egr_valid(egr0_valid),
    .edge_from_b(edge_from_b),
    .tod(tod),
    .tod_valid(tod_valid),
    .write_slot(write_slot),
    .oh_seen(oh_seen[0]),
    .oh_crc_ok(oh_crc_ok[0]),
    .oh_timestamp(oh_timestamp[0]),
    .crc_errors(crc_errors[0]),
    .lock(lock[0]),
    .written(written[0]),
    .fill_level(fill_level[0]),
    .anchored(anchored[0]),
    .overflow(overflow[0]),
    .underrun(underrun[0]),
    .marker_error(marker_error[0]),
    .corrected(corrected[0]),
    .uncorrectable(uncorrectable[0]),
    .release_count(release_count),
    .release_oh(release_oh),
    .flush(flush),
    .inject(inject[0]),
    .inject_double(inject_double),
    .inject_position(inject_position),
    .inject_pending(inject_pending[0])
  );

  // PHY lane 1
  phy_lane #(
    .STAGING_DEPTH(STAGING_DEPTH)
  ) u_lane1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .ing_block(ing1_block),
    .ing_valid(ing1_valid),
    .egr_block(egr1_block),
    .egr_valid(egr1_valid),
    .edge_from_b(edge_from_b),
    .tod(tod),
    .tod_valid(tod_valid),
    .write_slot(write_slot),
    .oh_seen(oh_seen[1]),
    .oh_crc_ok(oh_crc_ok[1]),
    .oh_timestamp(oh_timestamp[1]),
    .crc_errors(crc_errors[1]),
    .lock(lock[1]),
    .written(written[1]),
    .fill_level(fill_level[1]),
    .anchored(anchored[1]),
    .overflow(overflow[1]),
    .underrun(underrun[1]),
    .marker_error(marker_error[1]),
    .corrected(corrected[1]),
    .uncorrectable(uncorrectable[1]),
    .release_count(release_count),
    .release_oh(release_oh),
    .flush(flush),
    .inject(inject[1]),
    .inject_double(inject_double),
    .inject_position(inject_position),
    .inject_pending(inject_pending[1])
  );

  // PHY lane 2
  phy_lane #(
    .STAGING_DEPTH(STAGING_DEPTH)
  ) u_lane2 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .ing_block(ing2_block),
    .ing_valid(ing2_valid),
    .egr_block(egr2_block),
    .egr_valid(egr2_valid),
    .edge_from_b(edge_from_b),
    .tod(tod),
    .tod_valid(tod_valid),
    .write_slot(write_slot),
    .oh_seen(oh_seen[2]),
    .oh_crc_ok(oh_crc_ok[2]),
    .oh_timestamp(oh_timestamp[2]),
    .crc_errors(crc_errors[2]),
    .lock(lock[2]),
    .written(written[2]),
    .fill_level(fill_level[2]),
    .anchored(anchored[2]),
    .overflow(overflow[2]),
    .underrun(underrun[2]),
    .marker_error(marker_error[2]),
    .corrected(corrected[2]),
    .uncorrectable(uncorrectable[2]),
    .release_count(release_count),
    .release_oh(release_oh),
    .flush(flush),
    .inject(inject[2]),
    .inject_double(inject_double),
    .inject_position(inject_position),
    .inject_pending(inject_pending[2])
  );

  // PHY lane 3
  phy_lane #(
    .STAGING_DEPTH(STAGING_DEPTH)
  ) u_lane3 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .ing_block(ing3_block),
    .ing_valid(ing3_valid),
    .egr_block(egr3_block),
    .egr_valid(egr3_valid),
    .edge_from_b(edge_from_b),
    .tod(tod),
    .tod_valid(tod_valid),
    .write_slot(write_slot),
    .oh_seen(oh_seen[3]),
    .oh_crc_ok(oh_crc_ok[3]),
    .oh_timestamp(oh_timestamp[3]),
    .crc_errors(crc_errors[3]),
    .lock(lock[3]),
    .written(written[3]),
    .fill_level(fill_level[3]),
    .anchored(anchored[3]),
    .overflow(overflow[3]),
    .underrun(underrun[3]),
    .marker_error(marker_error[3]),
    .corrected(corrected[3]),
    .uncorrectable(uncorrectable[3]),
    .release_count(release_count),
    .release_oh(release_oh),
    .flush(flush),
    .inject(inject[3]),
    .inject_double(inject_double),
    .inject_position(inject_position),
    .inject_pending(inject_pending[3])
  );

  // Time of day
  tod_sync u_tod_sync (
    .scan_enable(scan_enable),
    .clk_tod(clk_tod),
    .tod_rst_n(tod_rst_n_sync),
    .tod_count(tod_count),
    .clk(clk_core),
    .rst_n(tod_core_rst_n),
    .tod(tod),
    .tod_valid(tod_valid),
    .tod_jump(tod_jump)
  );

  // Alignment
  align_ctrl u_align_ctrl (
    .scan_enable(scan_enable),
    .clk(clk_core),
    .rst_n(align_rst_n),
    .rate_sel(rate_sel),
    .edge_from_b(edge_from_b),
    .tod(tod),
    .tod_valid(tod_valid),
    .enable(enable),
    .release_delay(release_delay),
    .lead(lead),
    .realign(realign),
    .inject_arm(inject_arm),
    .inject_mask(inject_mask),
    .inject_pair(inject_pair),
    .inject_bit(inject_bit),
    .oh_seen(oh_seen),
    .oh_crc_ok(oh_crc_ok),
    .oh_timestamp(oh_timestamp),
    .lock(lock),
    .written(written),
    .overflow(overflow),
    .underrun(underrun),
    .marker_error(marker_error),
    .anchored(anchored),
    .write_slot(write_slot),
    .release_count(release_count),
    .release_oh(release_oh),
    .flush(flush),
    .mode_b(mode_b),
    .inject(inject),
    .inject_double(inject_double),
    .inject_position(inject_position),
    .aligned(aligned),
    .position_epoch(position_epoch),
    .position_missed(position_missed),
    .aligned_rise(aligned_rise),
    .aligned_fall(aligned_fall),
    .peer_errors(peer_errors),
    .epoch(epoch),
    .clk_tod(clk_tod),
    .tod_rst_n(tod_rst_n_sync),
    .tx_send(tx_send),
    .tx_has_timestamp(tx_has_timestamp),
    .tx_timestamp(tx_timestamp),
    .tx_rate(tx_rate),
    .rx_reset(rx_reset),
    .rx_timestamp_valid(rx_timestamp_valid),
    .rx_timestamp(rx_timestamp),
    .rx_none(rx_none),
    .rx_rate(rx_rate),
    .rx_errors(rx_errors)
  );

  // Peer link
  peer_link u_peer_link (
    .scan_enable(scan_enable),
    .clk_tod(clk_tod),
    .tod_rst_n(tod_rst_n_sync),
    .test_mode(test_mode),
    .tx_send(tx_send),
    .tx_has_timestamp(tx_has_timestamp),
    .tx_timestamp(tx_timestamp),
    .tx_rate(tx_rate),
    .ptx_data(ptx_data),
    .ptx_valid(ptx_valid),
    .clk_ptx(clk_ptx),
    .clk_prx(clk_prx),
    .prx_rst_n(prx_rst_n_sync),
    .prx_data(prx_data),
    .prx_valid(prx_valid),
    .rx_reset(rx_reset),
    .rx_timestamp_valid(rx_timestamp_valid),
    .rx_timestamp(rx_timestamp),
    .rx_none(rx_none),
    .rx_rate(rx_rate),
    .rx_errors(rx_errors)
  );

  // Registers
  apb_regs u_apb_regs (
    .scan_enable(scan_enable),
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .pprot(pprot),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .clk(clk_core),
    .rst_n(apb_core_rst_n),
    .enable(enable),
    .release_delay(release_delay),
    .lead(lead),
    .realign(realign),
    .inject_arm(inject_arm),
    .inject_mask(inject_mask),
    .inject_pair(inject_pair),
    .inject_bit(inject_bit),
    .aligned(aligned),
    .tod_valid(tod_valid),
    .rate(mode_b),
    .lock(lock),
    .epoch(epoch),
    .fill_level(fill_level),
    .crc_errors(crc_errors),
    .inject_pending(inject_pending),
    .corrected(corrected),
    .uncorrectable(uncorrectable),
    .overflow(overflow),
    .underrun(underrun),
    .tod_jump(tod_jump),
    .position_epoch(position_epoch),
    .position_missed(position_missed),
    .aligned_rise(aligned_rise),
    .aligned_fall(aligned_fall),
    .peer_errors(peer_errors)
  );

endmodule
