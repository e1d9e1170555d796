include = "signoff/bbe.limits.toml"
design = "designs/bbe.json"
patience = 4

# SCAN PORT BUDGETS
# In func the scan ports carry no functional path (scan_en is held at 0); they
# keep the budget of the clock domain that their chain runs in.
[[timing.port]]
name = "scan_in[11]"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[11]"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# The ECO stage's choice between the base and eco variants (make
# top-signoff-files)
[files]
synth = "build/bbe/results/asap7/bbe/base/1_2_yosys.v"
odb = "build/bbe/results/asap7/bbe/signoff/6_final.odb"
gds = "build/bbe/results/asap7/bbe/signoff/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bbe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bbe.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "bbe_slice"
lef = "build/bbe_slice/views/bbe_slice.lef"
gds = "build/bbe_slice/results/asap7/bbe_slice/base/6_final.gds"
lib = { slow = "build/bbe_slice/views/bbe_slice_ss.lib", typical = "build/bbe_slice/views/bbe_slice_tt.lib", fast = "build/bbe_slice/views/bbe_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis; the RTL ties the top's own scan outputs low"

# UNUSED PORT BITS
[[allow]]
what = "constant_output"
names = ["cfg_rdata[15]", "cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "no register field reaches above bit 14, and the register map reads unlisted bits as 0"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register field reaches above bit 14, and the register map ignores unlisted bits on write"

[[allow]]
what = "unread_input"
names = ["trap_data[104]", "trap_data[105]", "trap_data[106]", "trap_data[107]", "trap_data[108]", "trap_data[109]", "trap_data[110]", "trap_data[111]", "trap_data[112]", "trap_data[113]", "trap_data[114]", "trap_data[115]", "trap_data[116]", "trap_data[117]", "trap_data[118]", "trap_data[119]", "trap_data[120]", "trap_data[121]", "trap_data[122]", "trap_data[123]", "trap_data[124]", "trap_data[125]", "trap_data[126]", "trap_data[127]"]
reason = "bits 127 to 104 of a trapezoid beat are reserved and ignored"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset_sync.first_stage"]
reason = "the core reset pin is asynchronous and passes a two-stage synchronizer in clk_core"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_cfg_n"]
to = ["u_cfg_reset_sync.first_stage"]
reason = "the configuration reset pin is asynchronous and passes a two-stage synchronizer in clk_cfg"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.commit_request", "u_sequencer.u_config.commit_ack"]
reason = "commit request and acknowledge are levels of a four-phase handshake, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_feeder.u_loader.error_sticky", "u_sequencer.busy", "u_sequencer.u_config.configured"]
reason = "status levels read by software, each bit synchronized on its own; a sticky error holds until a core reset and busy and configured change only once per tile or commit"

[[crossing]]
scheme = "qualified"
from = ["u_config.held_program", "u_config.held_steps", "u_config.held_layers", "u_config.held_bias"]
reason = "the held set is stable while the commit request is up, and clk_core copies it only when the synchronized request first shows"
