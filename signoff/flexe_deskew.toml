# Elephantseal-DSK sign-off configuration

include = "signoff/flexe_deskew.limits.toml"
design = "design.json"
patience = 4

# The database to judge: final by default, an earlier stage with -D stage=place,
# another build folder with -D build=build/NAME
[vars]
stage = "final"
build = "build/flexe_deskew"

[files]
synth = "$build/synth.v"
odb = "$build/$stage.odb"
gds = "$build/final.gds"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

# Modes, main first

[[mode]]
name = "mode_a"
sdc = ["constraints/mode_a.sdc"]

[[mode]]
name = "mode_b"
sdc = ["constraints/mode_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Hand-off views, committed by make handoff-views from the build

[[rebuilt]]
committed = "handoff/flexe_deskew_pins.txt"
built = "$build/views/flexe_deskew_pins.txt"

[[rebuilt]]
committed = "handoff/flexe_deskew_scan.def"
built = "$build/views/flexe_deskew_scan.def"

[[rebuilt]]
committed = "handoff/flexe_deskew_scan.txt"
built = "$build/views/flexe_deskew_scan.txt"

[[rebuilt]]
committed = "handoff/flexe_deskew.lef"
built = "$build/views/flexe_deskew.lef"

[[rebuilt]]
committed = "handoff/flexe_deskew_mode_a.sdc"
built = "$build/views/flexe_deskew_mode_a.sdc"

[[rebuilt]]
committed = "handoff/flexe_deskew_mode_b.sdc"
built = "$build/views/flexe_deskew_mode_b.sdc"

[[rebuilt]]
committed = "handoff/flexe_deskew_shift.sdc"
built = "$build/views/flexe_deskew_shift.sdc"

[[rebuilt]]
committed = "handoff/flexe_deskew_mode_a_slow.lib"
built = "$build/views/flexe_deskew_mode_a_slow.lib"

[[rebuilt]]
committed = "handoff/flexe_deskew_mode_a_fast.lib"
built = "$build/views/flexe_deskew_mode_a_fast.lib"

[[rebuilt]]
committed = "handoff/flexe_deskew_mode_b_slow.lib"
built = "$build/views/flexe_deskew_mode_b_slow.lib"

[[rebuilt]]
committed = "handoff/flexe_deskew_mode_b_fast.lib"
built = "$build/views/flexe_deskew_mode_b_fast.lib"

[[rebuilt]]
committed = "handoff/flexe_deskew_shift_slow.lib"
built = "$build/views/flexe_deskew_shift_slow.lib"

[[rebuilt]]
committed = "handoff/flexe_deskew_shift_fast.lib"
built = "$build/views/flexe_deskew_shift_fast.lib"

# Scan added after synthesis

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional modes hold scan_enable and test_mode at 0"

# Budgets for the ports that the specification's limits leave open

[[timing.port]]
name = ["scan_in*"]
modes = ["mode_a", "mode_b", "shift"]
input_pct = [0, 50]

[[timing.port]]
name = ["scan_out*"]
modes = ["mode_a", "mode_b", "shift"]
output_pct = [0, 50]

[[timing.port]]
name = ["ing*"]
modes = ["shift"]
input_pct = [0, 50]

[[timing.port]]
name = ["egr*"]
modes = ["shift"]
output_pct = [0, 45]

# Ports that the interface leaves constant or ignored

[[allow]]
what = "constant_output"
names = ["ptx_data[24]", "ptx_data[25]", "ptx_data[26]", "ptx_data[27]", "ptx_data[28]"]
reason = "bits 28:24 of every peer word are reserved and sent as 0, as the interface's peer word table defines"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers sit at word addresses, and the interface ignores paddr bits 1:0"

[[allow]]
what = "unread_input"
names = ["pprot"]
reason = "the interface accepts pprot and ignores it"

[[allow]]
what = "unread_input"
names = ["pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]"]
reason = "bits 30:24 are reserved in every writable register, and reserved bits are ignored on writes"

# Crossings, in the order of the specification's crossing table

# Time of day Gray count into clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_tod_sync.gray"]
to = ["u_tod_sync.u_gray_sync.meta"]
reason = "the 48-bit count G steps by one each clk_tod tick, so its Gray code changes one bit at a time, and each bit has its own two-flop synchronizer in clk_core"

# Time of day offset and valid flag into clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_tod_sync.u_reload.request", "u_tod_sync.u_reload.acknowledge"]
reason = "request and acknowledge toggles of the offset reload, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_tod_sync.valid_tod"]
to = ["u_tod_sync.u_valid_sync.meta"]
reason = "the time-of-day valid flag crosses on its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_tod_sync.u_reload.held", "u_tod_sync.u_reload.held_valid"]
reason = "the offset is held in clk_tod from the request toggle until the acknowledge returns, and clk_core captures it, with the flag that marks it loaded since the clk_tod reset, only on the synchronized request edge"

# Local latest timestamp into clk_tod
[[crossing]]
scheme = "synchroniser"
from = ["u_align_ctrl.u_local.request", "u_align_ctrl.u_local.acknowledge"]
reason = "request and acknowledge toggles of the local latest timestamp, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_align_ctrl.u_local.held", "u_align_ctrl.u_local.held_valid"]
reason = "the timestamp and tag are held in clk_core until the acknowledge returns. clk_tod loads them, and frames the first peer word from them, only in the cycle that the synchronized request marks and only with the flag that marks them loaded since the core reset"

# Peer receive FIFO into clk_tod
[[crossing]]
scheme = "synchroniser"
from = ["u_peer_link.u_fifo.write_gray", "u_peer_link.u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, each bit through a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_peer_link.u_fifo.gen_entry*.word"]
reason = "a FIFO entry is written in clk_prx, through its own clock gate, before the write pointer moves past it, and clk_tod reads it only while the synchronized write pointer shows it full"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_reset_prx.u_stage3", "u_clock_reset.u_reset_tod.u_stage3", "u_peer_link.u_prx_in_tod.u_stage3"]
stages = 3
reason = "each FIFO side's reset is passed to the other side through a three-flop reset synchronizer, so both pointers restart together"

# Epoch and tag into clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_align_ctrl.u_result.request", "u_align_ctrl.u_result.acknowledge"]
reason = "request and acknowledge toggles of the epoch, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_align_ctrl.u_result.held", "u_align_ctrl.u_result.held_valid"]
reason = "the epoch, tag and peer errors are held in clk_tod until the acknowledge returns, and clk_core captures them, with the flag that marks them loaded since the clk_tod reset, only on the synchronized request edge"

# Configuration into clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_config.request", "u_apb_regs.u_config.acknowledge"]
reason = "request and acknowledge toggles of the repeated configuration word, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_config.held", "u_apb_regs.u_config.held_valid"]
reason = "the configuration word is held in pclk until the acknowledge returns, and clk_core captures it, with the flag that marks it loaded since presetn, only on the synchronized request edge"

# Destination resets back into the source of each repeated transfer
[[crossing]]
scheme = "synchroniser"
from = ["apb_core_rst_n", "tod_core_rst_n", "u_clock_reset.u_reset_apb.u_stage3"]
to = ["u_apb_regs.u_config.gen_reset_wait.u_destination_reset_sync.meta", "u_tod_sync.u_reload.gen_reset_wait.u_destination_reset_sync.meta", "u_apb_regs.u_snapshot.gen_reset_wait.u_destination_reset_sync.meta"]
reason = "the source of each repeated held-data transfer sees its destination's reset through a two-flop synchronizer and stays busy while it sees it, so no word loads during that reset"

# Status and counter snapshot into pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_snapshot.request", "u_apb_regs.u_snapshot.acknowledge"]
reason = "request and acknowledge toggles of the repeated snapshot, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_snapshot.held", "u_apb_regs.u_snapshot.held_valid"]
reason = "the snapshot is held in clk_core until the acknowledge returns, and pclk captures it, with the flag that marks it loaded since the core reset, only on the synchronized request edge"

# Clock select
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rate_sel"]
to = ["u_clock_reset.u_enable_a", "u_clock_reset.u_enable_b"]
reason = "rst_core_n clears the enable of the side that rate_sel does not select, asynchronously, so that a stopped PLL cannot hold the mux. rate_sel must stay stable through the reset, as the interface requires, so at the release that side's synchronized rate_sel already holds the enable flip-flop's D at the cleared value and the release changes nothing."

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_clock_reset.u_rate_a_meta", "u_clock_reset.u_rate_a_sync", "u_clock_reset.u_other_a_meta", "u_clock_reset.u_other_a_sync", "u_clock_reset.u_rate_b_meta", "u_clock_reset.u_rate_b_sync", "u_clock_reset.u_other_b_meta", "u_clock_reset.u_other_b_sync"]
reason = "the same clear also sets both stages of the deselected side's rate_sel synchronizer and of its synchronizer of the other side's enable to the values that hold the side off, so that a PLL that stopped early and restarts after the reset does not pass the mux. With rate_sel stable through the reset, each cleared stage's D already equals its cleared value at the release (the synchronized rate_sel deselects the side and the other side's enable is on), so the release changes nothing."

[[crossing]]
scheme = "synchroniser"
from = ["rate_sel"]
to = ["u_clock_reset.u_rate_a_meta", "u_clock_reset.u_rate_b_meta", "u_align_ctrl.u_rate_sync.meta", "u_align_ctrl.u_exchange.u_rate_sync.meta"]
reason = "rate_sel passes a two-flop synchronizer in each PLL domain, one in clk_core and one in clk_tod"

[[crossing]]
scheme = "other"
from = ["rate_sel"]
to = ["u_clock_reset.u_rate_a_meta", "u_clock_reset.u_rate_a_sync", "u_clock_reset.u_other_a_meta", "u_clock_reset.u_other_a_sync", "u_clock_reset.u_rate_b_meta", "u_clock_reset.u_rate_b_sync", "u_clock_reset.u_other_b_meta", "u_clock_reset.u_other_b_sync"]
reason = "rate_sel also selects which side the reset clears, so it reaches the set and reset pins of these synchronizer stages through the clear, and it must stay stable through the reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_enable_a", "u_clock_reset.u_enable_b"]
to = ["u_clock_reset.u_other_a_meta", "u_clock_reset.u_other_b_meta"]
reason = "each side's enable is seen by the other PLL through a two-flop synchronizer before that side may start"

[[crossing]]
scheme = "other"
from = ["u_clock_reset.u_enable_b"]
to = ["u_clock_reset.edge_from_b"]
modes = ["shift"]
reason = "in scan test clk_core runs from clk_scan and the flip-flop that marks each core edge with its PLL is only a chain stage. In mode B it samples the B enable half a PLL B period after that enable changes, a path inside clk_core, and in mode A the enable is 0"

# Reset ports
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_tod_n", "rst_prx_n", "presetn"]
stages = 3
reason = "each reset is asserted asynchronously and released through a three-flop synchronizer in its own domain"

# Test mode
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_tod_n", "rst_prx_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan test, so the tester drives each reset port straight to its logic and holds it through shift and capture"
