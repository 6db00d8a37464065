include = "signoff/btu.limits.toml"
design = "design.json"

# The flow's work folder; a trial build elsewhere is judged with -D top_work=FOLDER.
[vars]
top_work = "build/flow_top"

[files]
synth = "$top_work/results/asap7/btu/base/1_2_yosys.v"
odb = "$top_work/results/asap7/btu/eco/6_final.odb"
gds = "$top_work/results/asap7/btu/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/btu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/btu_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "btu_part"
lef = "build/flow_part/views/btu_part.lef"
gds = "build/flow_part/results/asap7/btu_part/eco/6_final.gds"
lib = { slow = "build/flow_part/views/btu_part_slow.lib", typical = "build/flow_part/views/btu_part_typical.lib", fast = "build/flow_part/views/btu_part_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
reason = "asynchronous reset pins, each synchronized into its own domain by a two-flop btu_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regif*xreq$*"]
reason = "register-port request, a register on clk_reg, synchronized into the core by btu_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_host*xack$*"]
reason = "register-port acknowledge, a register on clk_core, synchronized into the register domain by btu_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl*core_up$*"]
reason = "restart request after a core reset, a register on clk_core, synchronized into the register domain by btu_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regif*front_go$*"]
reason = "release of the core after a core reset, a register on clk_reg, synchronized into the core by btu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regif*xreq_we$*", "u_regif*xreq_addr*", "u_regif*xreq_wdata*", "u_regif*xreq_entry*"]
reason = "held from before the request rises until its acknowledge is seen; the core copies them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_host*xack_rdata*"]
reason = "held while the acknowledge is high; the front end copies it on the edge that sees the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["term_data[45]", "term_data[46]", "term_data[47]", "term_data[48]", "term_data[49]", "term_data[50]",
  "term_data[51]", "term_data[52]", "term_data[53]", "term_data[54]", "term_data[55]", "term_data[56]",
  "term_data[57]", "term_data[58]", "term_data[59]", "term_data[60]", "term_data[61]", "term_data[62]",
  "term_data[63]", "pos_data[63]"]
reason = "bits 63 to 45 of a term descriptor are reserved and bit 63 of a position word is padding, both ignored by the interface"

[[allow]]
what = "constant_output"
names = ["frc_data[63]"]
reason = "bit 63 of a force word is a padding zero by the interface"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every top flop for a scan flop after synthesis and stitches chains 16 to 23 after global placement; the RTL ties those scan outputs low"
