include = "signoff/rsf_fabric.limits.toml"
design = "design.json"

# Drc of the whole top takes most of a run
patience = 4

[files]
synth = "build/rsf_fabric/1_synth.v"
odb = "build/rsf_fabric/6_final.odb"
gds = "build/rsf_fabric/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsf_fabric.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsf_fabric.shift.sdc"]

# The eight stations, hardened from their own run, with the views of its routed database
[[macro]]
name = "rsf_station"
lef = "build/rsf_station/views/rsf_station.lef"
gds = "build/rsf_station/6_final.gds"
lib = { slow = "build/rsf_station/views/rsf_station_ss.lib", typical = "build/rsf_station/views/rsf_station_tt.lib", fast = "build/rsf_station/views/rsf_station_ff.lib" }

# Six in each station
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# Power over the window of the workload run's third pattern, played alone, as
# for the station: the whole run fails while cases W and E without the drain
# miss the throughput rule
[power]
workload = "test=workload +pattern=3"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Bump array from the pdn stage (build/rsf_fabric/reports/bumps.toml): one bump of each
# rail every 40 um on its own M9 straps, in rows 40 um apart
sources.VDD = [
    ["M9", 25.0, 20.0], ["M9", 65.0, 20.0], ["M9", 105.0, 20.0], ["M9", 145.0, 20.0], ["M9", 185.0, 20.0], ["M9", 225.0, 20.0], ["M9", 265.0, 20.0], ["M9", 305.0, 20.0], ["M9", 345.0, 20.0], ["M9", 385.0, 20.0], ["M9", 425.0, 20.0], ["M9", 465.0, 20.0], ["M9", 505.0, 20.0], ["M9", 545.0, 20.0], ["M9", 585.0, 20.0], ["M9", 625.0, 20.0],
    ["M9", 25.0, 60.0], ["M9", 65.0, 60.0], ["M9", 105.0, 60.0], ["M9", 145.0, 60.0], ["M9", 185.0, 60.0], ["M9", 225.0, 60.0], ["M9", 265.0, 60.0], ["M9", 305.0, 60.0], ["M9", 345.0, 60.0], ["M9", 385.0, 60.0], ["M9", 425.0, 60.0], ["M9", 465.0, 60.0], ["M9", 505.0, 60.0], ["M9", 545.0, 60.0], ["M9", 585.0, 60.0], ["M9", 625.0, 60.0],
    ["M9", 25.0, 100.0], ["M9", 65.0, 100.0], ["M9", 105.0, 100.0], ["M9", 145.0, 100.0], ["M9", 185.0, 100.0], ["M9", 225.0, 100.0], ["M9", 265.0, 100.0], ["M9", 305.0, 100.0], ["M9", 345.0, 100.0], ["M9", 385.0, 100.0], ["M9", 425.0, 100.0], ["M9", 465.0, 100.0], ["M9", 505.0, 100.0], ["M9", 545.0, 100.0], ["M9", 585.0, 100.0], ["M9", 625.0, 100.0],
    ["M9", 25.0, 140.0], ["M9", 65.0, 140.0], ["M9", 105.0, 140.0], ["M9", 145.0, 140.0], ["M9", 185.0, 140.0], ["M9", 225.0, 140.0], ["M9", 265.0, 140.0], ["M9", 305.0, 140.0], ["M9", 345.0, 140.0], ["M9", 385.0, 140.0], ["M9", 425.0, 140.0], ["M9", 465.0, 140.0], ["M9", 505.0, 140.0], ["M9", 545.0, 140.0], ["M9", 585.0, 140.0], ["M9", 625.0, 140.0],
    ["M9", 25.0, 180.0], ["M9", 65.0, 180.0], ["M9", 105.0, 180.0], ["M9", 145.0, 180.0], ["M9", 185.0, 180.0], ["M9", 225.0, 180.0], ["M9", 265.0, 180.0], ["M9", 305.0, 180.0], ["M9", 345.0, 180.0], ["M9", 385.0, 180.0], ["M9", 425.0, 180.0], ["M9", 465.0, 180.0], ["M9", 505.0, 180.0], ["M9", 545.0, 180.0], ["M9", 585.0, 180.0], ["M9", 625.0, 180.0]
]
sources.VSS = [
    ["M9", 5.0, 20.0], ["M9", 45.0, 20.0], ["M9", 85.0, 20.0], ["M9", 125.0, 20.0], ["M9", 165.0, 20.0], ["M9", 205.0, 20.0], ["M9", 245.0, 20.0], ["M9", 285.0, 20.0], ["M9", 325.0, 20.0], ["M9", 365.0, 20.0], ["M9", 405.0, 20.0], ["M9", 445.0, 20.0], ["M9", 485.0, 20.0], ["M9", 525.0, 20.0], ["M9", 565.0, 20.0], ["M9", 605.0, 20.0],
    ["M9", 5.0, 60.0], ["M9", 45.0, 60.0], ["M9", 85.0, 60.0], ["M9", 125.0, 60.0], ["M9", 165.0, 60.0], ["M9", 205.0, 60.0], ["M9", 245.0, 60.0], ["M9", 285.0, 60.0], ["M9", 325.0, 60.0], ["M9", 365.0, 60.0], ["M9", 405.0, 60.0], ["M9", 445.0, 60.0], ["M9", 485.0, 60.0], ["M9", 525.0, 60.0], ["M9", 565.0, 60.0], ["M9", 605.0, 60.0],
    ["M9", 5.0, 100.0], ["M9", 45.0, 100.0], ["M9", 85.0, 100.0], ["M9", 125.0, 100.0], ["M9", 165.0, 100.0], ["M9", 205.0, 100.0], ["M9", 245.0, 100.0], ["M9", 285.0, 100.0], ["M9", 325.0, 100.0], ["M9", 365.0, 100.0], ["M9", 405.0, 100.0], ["M9", 445.0, 100.0], ["M9", 485.0, 100.0], ["M9", 525.0, 100.0], ["M9", 565.0, 100.0], ["M9", 605.0, 100.0],
    ["M9", 5.0, 140.0], ["M9", 45.0, 140.0], ["M9", 85.0, 140.0], ["M9", 125.0, 140.0], ["M9", 165.0, 140.0], ["M9", 205.0, 140.0], ["M9", 245.0, 140.0], ["M9", 285.0, 140.0], ["M9", 325.0, 140.0], ["M9", 365.0, 140.0], ["M9", 405.0, 140.0], ["M9", 445.0, 140.0], ["M9", 485.0, 140.0], ["M9", 525.0, 140.0], ["M9", 565.0, 140.0], ["M9", 605.0, 140.0],
    ["M9", 5.0, 180.0], ["M9", 45.0, 180.0], ["M9", 85.0, 180.0], ["M9", 125.0, 180.0], ["M9", 165.0, 180.0], ["M9", 205.0, 180.0], ["M9", 245.0, 180.0], ["M9", 285.0, 180.0], ["M9", 325.0, 180.0], ["M9", 365.0, 180.0], ["M9", 405.0, 180.0], ["M9", 445.0, 180.0], ["M9", 485.0, 180.0], ["M9", 525.0, 180.0], ["M9", 565.0, 180.0], ["M9", 605.0, 180.0]
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at placement, and chains 16 to 19 are stitched through the top's flops after global placement"
