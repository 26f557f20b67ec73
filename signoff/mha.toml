include = "signoff/mha.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/mha.v"
def = "build/pnr/fill.def"
gds = "build/pnr/final.gds"

# Slow corner: the grade set-up writes the aged Liberty of the cells and macros
[[corner]]
name = "SS_aged"
lib = ["build/grade/asap7sc7p5t_*_SS_aged_nldm_*.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
lib = { SS_aged = "build/grade/fakeram7_128x64_SS_aged.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["models/fakeram7_128x64.sv", "models/mha_fakeram_model.sv"]

[[macro]]
name = "fakeram_256x128"
lib = { SS_aged = "build/grade/fakeram_256x128_SS_aged.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.sv", "models/mha_fakeram_model.sv"]

[[macro]]
name = "fakeram7_64x256"
lib = { SS_aged = "build/grade/fakeram7_64x256_SS_aged.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["models/fakeram7_64x256.sv", "models/mha_fakeram_model.sv"]

[[macro]]
name = "fakeram_256x64"
lib = { SS_aged = "build/grade/fakeram_256x64_SS_aged.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.sv", "models/mha_fakeram_model.sv"]

# Scan chains are stitched in layout; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan and stitched after global placement"

# Each reset pin passes a two-flop reset synchronizer in both clock domains
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous at the pin; each reset passes a two-flop mha_reset_sync in both domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_toggle", "u_reg_port.acknowledge_toggle", "u_reg_port.core_clearing", "u_reg_port.port_confirm"]
gated_by = ["u_reg_port.port_crossing_clear", "u_reg_port.core_crossing_clear", "u_reg_port.core_clearing", "u_reg_port.u_clearing_sync.stage2"]
reason = "register-port handshake and its reset handshake: each toggle and each clearing level passes a two-flop mha_sync; the toggle synchronizers are cleared by their side's crossing reset and the confirmation synchronizer by either reset seen in clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write", "u_reg_port.hold_addr", "u_reg_port.hold_wdata", "u_reg_port.answer_rdata", "u_reg_port.answer_error"]
reason = "command and answer are held from before their toggle leaves until it is answered, and are taken when the synchronized toggle changes"

# Header bits that the interface leaves unused: the byte offset inside the first word and the reserved field
[[allow]]
what = "unread_input"
names = ["mesh_req_hdr[0]", "mesh_req_hdr[1]", "mesh_req_hdr[94]", "mesh_req_hdr[95]", "mesh_req_hdr[96]", "mesh_req_hdr[97]", "mesh_req_hdr[98]", "mesh_req_hdr[99]", "mesh_req_hdr[100]", "mesh_req_hdr[101]", "mesh_req_hdr[102]", "mesh_req_hdr[103]", "mesh_req_hdr[104]", "mesh_req_hdr[105]", "mesh_req_hdr[106]", "mesh_req_hdr[107]", "mesh_req_hdr[108]", "mesh_req_hdr[109]", "mesh_req_hdr[110]", "mesh_req_hdr[111]", "mesh_req_hdr[112]", "mesh_req_hdr[113]", "mesh_req_hdr[114]", "mesh_req_hdr[115]", "mesh_req_hdr[116]", "mesh_req_hdr[117]", "mesh_req_hdr[118]", "mesh_req_hdr[119]", "mesh_req_hdr[120]", "mesh_req_hdr[121]", "mesh_req_hdr[122]", "mesh_req_hdr[123]", "mesh_req_hdr[124]", "mesh_req_hdr[125]", "mesh_req_hdr[126]", "mesh_req_hdr[127]"]
reason = "mesh_req_hdr bits 1:0 (byte offset in a word) and 127:94 (reserved) are ignored by the interface specification"

# Power over the workload run's first four phases (12,188 cycles), the window
# of releases 1.0 and 1.1, so that the releases compare. The two phases after
# them hold the link low or stall it.
[power]
to_ns = 14333.2

# Early acknowledge bound of the specification, outside contention
[[goal]]
figure = "bench_eack_latency_max"
max = 4.0

# Release 2.0: 10% less power and 5% less cell area than release 1.1 (96.60
# mW and 15,241.9 um2 on the same window), at most 100,000 logic cells
# without taps and fillers, and release 1.1's margins for a later ECO
[[goal]]
figure = "power_mw"
max = 86.9

[[goal]]
figure = "cell_area_um2"
max = 14480.0

[[goal]]
figure = "placed_cells"
max = 100000.0

[[goal]]
figure = "setup_slack_func_SS_aged_ns"
min = 0.020

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010
