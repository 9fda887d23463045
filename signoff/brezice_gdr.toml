include = "signoff/brezice_gdr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/brezice_gdr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/brezice_gdr/base/6_final.odb"
gds = "build/flow/results/asap7/brezice_gdr/base/6_final.gds"

# the run-time kit copy without the withdrawn macro
[platform]
lef = ["build/kit/asap7/lef/asap7_tech_1x_201209.lef", "build/kit/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/kit/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/kit/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["build/kit/asap7/gds/asap7sc7p5t_28_L_220121a.gds", "build/kit/asap7/gds/asap7sc7p5t_28_R_220121a.gds", "build/kit/asap7/gds/asap7sc7p5t_28_SL_220121a.gds"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories, with own models because the kit's model ORs writes
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "ring_scan_in", "ring_scan_out"]
stage = "layout"
reason = "scan flops and chains are added after floorplan and global placement"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, each through its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.config_req_q", "u_config_sync.config_ack_q", "u_ring_node.commit_flag_q", "u_config_sync.status_req_q", "u_config_sync.status_ack_q"]
reason = "four-phase request and acknowledge of the configuration pull and status return, and the commit flag level"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.hold_*", "u_config_sync.status_hold_q"]
reason = "held stable while the request is high, captured only after the synchronized acknowledge or request"

[power]
workload = "test=workload"
