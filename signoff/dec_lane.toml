include = "signoff/dec_lane.limits.toml"
design = "designs/dec_lane.json"

[files]
synth = "build/dec_lane/1_synth.v"
odb = "build/dec_lane/6_final.odb"
gds = "build/dec_lane/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# the top's memories, for the bench that tests the lane where it stands
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/dec_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/dec_lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location"

[power]
workload = "test=workload"

# lane port budget: the top keeps 65% of the period outside the lane
[[timing.port]]
name = "*"
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# reserved schema bits
[[allow]]
what = "unread_input"
names = ["sch_entry[0]", "sch_entry[1]", "sch_entry[2]"]
reason = "Bits 2 to 0 of a schema entry are reserved, and the schema table stores only the bits above them."
