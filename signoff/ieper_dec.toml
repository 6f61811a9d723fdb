include = ["signoff/ieper_dec.limits.toml", "signoff/ieper_dec_power.toml"]
design = "design.json"

[files]
synth = "build/ieper_dec/1_synth.v"
odb = "build/ieper_dec/6_final.odb"
gds = "build/ieper_dec/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "dec_lane"
lef = "build/lane_views/dec_lane.lef"
gds = "build/dec_lane/6_final.gds"
lib = { slow = "build/lane_views/dec_lane_SS.lib", typical = "build/lane_views/dec_lane_TT.lib", fast = "build/lane_views/dec_lane_FF.lib" }

[[mode]]
name = "func"
sdc = ["flow/constraints/ieper_dec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ieper_dec_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location"

[power]
workload = "test=workload"

# bump feed points, written by the power grid stage and committed
[[rebuilt]]
built = "build/ieper_dec/reports/power_sources.toml"
committed = "signoff/ieper_dec_power.toml"

# reserved bits
[[allow]]
what = "constant_output"
names = ["m_axis_tuser[11]", "m_axis_tuser[12]", "m_axis_tuser[13]", "m_axis_tuser[14]", "m_axis_tuser[15]"]
reason = "Bits 15 to 11 of m_axis_tuser are reserved and always 0."

[[allow]]
what = "unread_input"
names = ["reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "No register is wider than a 28-bit schema entry, so the core ignores the top four bits of every write."

# register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_frontend.req", "u_schema_ctrl.ack", "u_schema_ctrl.busy"]
reason = "The request, acknowledge and busy levels of the register handshake each cross through a sync_2ff in the receiving clock."

[[crossing]]
scheme = "qualified"
from = ["u_reg_frontend.req_we", "u_reg_frontend.req_addr", "u_reg_frontend.req_wdata"]
to = ["u_schema_ctrl.access_we", "u_schema_ctrl.access_addr", "u_schema_ctrl.access_wdata"]
reason = "The front end holds the access fields while its request is high, and the core captures them through a clock gate that the synchronized request opens."

[[crossing]]
scheme = "qualified"
from = ["u_schema_ctrl.ack_rdata"]
to = ["u_reg_frontend.reg_rdata"]
reason = "The core holds the read data while its acknowledge is high, and the front end captures it through a clock gate that the synchronized acknowledge opens."

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
to = ["u_core_reset_sync.clear_stage", "u_reg_reset_sync.clear_stage", "u_reg_reset_core_sync.clear_stage"]
modes = ["func"]
reason = "rst_n and reg_rst_n are asynchronous and clear only the first two flops of a reset_sync in each clock that uses them."

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode holds every reset synchronizer released in scan shift, and the scan muxes take the plain stages off the reset path."
