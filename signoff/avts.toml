# AVTS block sign-off configuration
include = "signoff/avts.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/avts_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/avts_shift.sdc"]

# Kit SRAMs, with the run-time LEF the layout is made with: its met4 supply
# stubs are opened to the block grid and its inputs carry antenna gate area
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The SRAM Liberty asks for 0.04 ns at the address and mask inputs, which no
# kit cell drives at any corner. The SDC holds them to 1.5 ns like every pin.
[[timing.macro_pin]]
name = ["u_*/u_macro/addr0[*]", "u_*/u_macro/addr1[*]", "u_*/u_macro/wmask0[*]"]
reason = "SRAM address and mask inputs: the Liberty's 0.04 ns transition limit is below any sky130hd driver; the SDC's 1.5 ns applies"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds the test inputs low"

# Port budgets the specification leaves to the implementation: the AHB reset
# is timed like the AHB inputs in the functional mode and held high in shift,
# scan ports against their chain's clock, and the functional budgets hold in
# the shift mode too.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "lane*_data*"
modes = ["shift"]
input_ns = [0.5, 5.4]

[[timing.port]]
name = "vid_*"
modes = ["shift"]
output_ns = [0.0, 6.7]

[[timing.port]]
name = "aud_*"
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = "usb_sof"
modes = ["shift"]
input_ns = [0.0, 7.5]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Netlist structure
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are taken alike and BUSY like IDLE, so only htrans[1] decides a transfer"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.wr_gray", "u_lane1.wr_gray", "u_lane2.wr_gray", "u_lane0.write_count[3]", "u_lane1.write_count[3]", "u_lane2.write_count[3]", "u_fifo.write_gray", "u_fifo.read_gray", "u_pres.count_gray"]
reason = "Gray pointers and the presentation counter into two-flop synchronizers; synthesis shares the top Gray bit with the binary count's top bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.aligned", "u_lane1.aligned", "u_lane2.aligned", "u_lane0.realign", "u_lane1.realign", "u_lane2.realign", "u_pres.sof_toggle", "u_ahb.ctrl_request", "u_ahb.status_request", "u_ctrl.ctrl_acknowledge", "u_ctrl.status_acknowledge", "u_ctrl.irq_toggle", "u_ctrl.stopped_flag"]
reason = "level flags and toggles into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2", "u_lane0_reset.stage2", "u_lane1_reset.stage2", "u_lane2_reset.stage2", "u_usb_reset.stage2", "u_hclk_flag.in_reset"]
reason = "each domain's reset flag crosses through a plain two-flop synchronizer, so both of its edges are synchronous at the far side"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "usb_rst_n"]
reason = "asynchronous reset inputs, released through each domain's two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_lane0.g_entry[*].stored", "u_lane1.g_entry[*].stored", "u_lane2.g_entry[*].stored"]
reason = "elastic-buffer entries, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.ctrl_data", "u_ahb.ctrl_index", "u_ahb.status_index"]
reason = "control value and register index held stable while the request toggle is open"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.status_data"]
reason = "status snapshot held stable until the acknowledge toggle has been seen in hclk"

# Hand-off views, committed under handoff/ by `make handoff` and rebuilt by
# `make views` from the final database
[[rebuilt]]
committed = "handoff/avts.lef"
built = "build/flow/views/avts.lef"

[[rebuilt]]
committed = "handoff/avts_*.lib"
built = "build/flow/views/avts_*.lib"

[[rebuilt]]
committed = "handoff/avts_pin_order.txt"
built = "build/flow/views/avts_pin_order.txt"

[[rebuilt]]
committed = "handoff/avts_spare_map.txt"
built = "build/flow/views/avts_spare_map.txt"
