include = ["signoff/rsf_station.limits.toml", "signoff/rsf_station.feeds.toml"]
design = "designs/rsf_station.json"
patience = 2

[files]
synth = "build/rsf_station/1_synth.v"
odb = "build/rsf_station/6_final.odb"
gds = "build/rsf_station/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsf_station.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsf_station.shift.sdc"]

# Partition budgets, counted from the mean clock arrival at the station's registers
[[timing.port]]
name = ["eng_req_valid", "eng_req_data*", "eng_rsp_ready"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["eng_req_ready", "eng_rsp_valid", "eng_rsp_data*", "eng_wake_*"]
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["eb_in_*", "wb_in_*"]
modes = ["func"]
input_ns = [-0.060, 0.340]

[[timing.port]]
name = ["eb_out_*", "wb_out_*"]
modes = ["func"]
output_ns = [0.0, 0.540]

[[timing.port]]
name = ["desc_in*"]
modes = ["func"]
input_ns = [-0.060, 0.420]

[[timing.port]]
name = ["desc_out*"]
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# Power from the fabric bench's workload run, in which the station stands as
# dut.u_station_n0, over the window that the run measures. Only the pattern that
# the window lies in is played, since the power does not depend on the patterns
# before it, each of which starts from its own reset, and the whole run fails
# while cases W and E without the drain miss the throughput rule.
[power]
workload = "test=workload +pattern=3"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# The feed points are where the top lands its via stacks on the station's
# straps, written by make station-feeds into the included feeds file

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched after global placement"
