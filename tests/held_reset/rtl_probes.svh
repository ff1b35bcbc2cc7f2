// Held-data crossing registers in the RTL

assign local_src_reset_n = dut.u_align_ctrl.u_local.src_rst_n;
assign local_request = dut.u_align_ctrl.u_local.request;
assign local_held = dut.u_align_ctrl.u_local.held;
assign local_dst_pulse = dut.u_align_ctrl.u_local.dst_pulse;
assign local_dst_data = dut.u_align_ctrl.u_local.dst_data;
assign local_mask = '1;

assign result_src_reset_n = dut.u_align_ctrl.u_result.src_rst_n;
assign result_request = dut.u_align_ctrl.u_result.request;
assign result_held = dut.u_align_ctrl.u_result.held;
assign result_dst_pulse = dut.u_align_ctrl.u_result.dst_pulse;
assign result_dst_data = dut.u_align_ctrl.u_result.dst_data;
assign result_mask = '1;

assign snapshot_src_reset_n = dut.u_apb_regs.u_snapshot.src_rst_n;
assign snapshot_request = dut.u_apb_regs.u_snapshot.request;
assign snapshot_held = dut.u_apb_regs.u_snapshot.held;
assign snapshot_dst_pulse = dut.u_apb_regs.u_snapshot.dst_pulse;
assign snapshot_dst_data = dut.u_apb_regs.u_snapshot.dst_data;
assign snapshot_mask = '1;

assign configuration_src_reset_n = dut.u_apb_regs.u_config.src_rst_n;
assign configuration_request = dut.u_apb_regs.u_config.request;
assign configuration_held = dut.u_apb_regs.u_config.held;
assign configuration_dst_pulse = dut.u_apb_regs.u_config.dst_pulse;
assign configuration_dst_data = dut.u_apb_regs.u_config.dst_data;
assign configuration_mask = '1;
assign configuration_dst_reset_n = dut.u_apb_regs.u_config.dst_rst_n;

assign offset_src_reset_n = dut.u_tod_sync.u_reload.src_rst_n;
assign offset_request = dut.u_tod_sync.u_reload.request;
assign offset_held = dut.u_tod_sync.u_reload.held;
assign offset_dst_pulse = dut.u_tod_sync.u_reload.dst_pulse;
assign offset_dst_data = dut.u_tod_sync.u_reload.dst_data;
assign offset_mask = '1;
assign offset_dst_reset_n = dut.u_tod_sync.u_reload.dst_rst_n;

assign realign_action = dut.u_apb_regs.realign;
assign arm_action = dut.u_apb_regs.inject_arm;
assign jump_action = dut.u_tod_sync.tod_jump;
