include = ["signoff/brezice_gdr.limits.toml", "signoff/variants/$variant.toml"]
name = "brezice_gdr$suffix"
design = "design.json"
patience = 4

# the flow's final layout, or an earlier stage's database by -D stage=4_cts;
# a layout variant by -D variant=compact -D suffix=-compact (make VARIANT=compact),
# which reads signoff/variants/compact.toml and runs as brezice_gdr-compact
[vars]
stage = "6_final"
variant = "base"
suffix = ""

[files]
synth = "build/flow/results/asap7/brezice_gdr/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/brezice_gdr/$variant/$stage.odb"
gds = "build/flow/results/asap7/brezice_gdr/$variant/6_final.gds"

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

# Port budgets beyond the locked limits, each equal to the SDC's. The scan
# ports get 30% of their clock's period (0.3333 ns of clk and 2.4 ns of
# ring_clk in func, 3 ns of the 10 ns shift clocks). In shift the functional
# ports keep their func budgets, which the SDC sets in every mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3333]
output_ns = [0.0, 0.3333]

[[timing.port]]
name = "ring_scan_*"
modes = ["func"]
input_ns = [0.0, 2.4]
output_ns = [0.0, 2.4]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "ring_scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "fetch_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "cur_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "seed_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "filter_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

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

# netlist structure
[[allow]]
what = "unread_input"
names = ["cur_data[0]", "cur_data[1]", "cur_data[10]", "cur_data[11]", "cur_data[12]", "cur_data[13]", "cur_data[14]", "cur_data[15]", "cur_data[16]", "cur_data[17]", "cur_data[26]", "cur_data[27]", "cur_data[28]", "cur_data[29]", "cur_data[30]", "cur_data[31]", "cur_data[32]", "cur_data[33]", "cur_data[42]", "cur_data[43]", "cur_data[44]", "cur_data[45]", "cur_data[46]", "cur_data[47]", "cur_data[48]", "cur_data[49]", "cur_data[58]", "cur_data[59]", "cur_data[60]", "cur_data[61]", "cur_data[62]", "cur_data[63]", "cur_data[64]", "cur_data[65]", "cur_data[74]", "cur_data[75]", "cur_data[76]", "cur_data[77]", "cur_data[78]", "cur_data[79]", "cur_data[80]", "cur_data[81]", "cur_data[90]", "cur_data[91]", "cur_data[92]", "cur_data[93]", "cur_data[94]", "cur_data[95]", "cur_data[96]", "cur_data[97]", "cur_data[106]", "cur_data[107]", "cur_data[108]", "cur_data[109]", "cur_data[110]", "cur_data[111]", "cur_data[112]", "cur_data[113]", "cur_data[122]", "cur_data[123]", "cur_data[124]", "cur_data[125]", "cur_data[126]", "cur_data[127]"]
reason = "only bits [9:2] of each 16-bit luma lane are stored"

[[allow]]
what = "unread_input"
names = ["fetch_data[0]", "fetch_data[1]", "fetch_data[10]", "fetch_data[11]", "fetch_data[12]", "fetch_data[13]", "fetch_data[14]", "fetch_data[15]", "fetch_data[16]", "fetch_data[17]", "fetch_data[26]", "fetch_data[27]", "fetch_data[28]", "fetch_data[29]", "fetch_data[30]", "fetch_data[31]", "fetch_data[32]", "fetch_data[33]", "fetch_data[42]", "fetch_data[43]", "fetch_data[44]", "fetch_data[45]", "fetch_data[46]", "fetch_data[47]", "fetch_data[48]", "fetch_data[49]", "fetch_data[58]", "fetch_data[59]", "fetch_data[60]", "fetch_data[61]", "fetch_data[62]", "fetch_data[63]", "fetch_data[64]", "fetch_data[65]", "fetch_data[74]", "fetch_data[75]", "fetch_data[76]", "fetch_data[77]", "fetch_data[78]", "fetch_data[79]", "fetch_data[80]", "fetch_data[81]", "fetch_data[90]", "fetch_data[91]", "fetch_data[92]", "fetch_data[93]", "fetch_data[94]", "fetch_data[95]", "fetch_data[96]", "fetch_data[97]", "fetch_data[106]", "fetch_data[107]", "fetch_data[108]", "fetch_data[109]", "fetch_data[110]", "fetch_data[111]", "fetch_data[112]", "fetch_data[113]", "fetch_data[122]", "fetch_data[123]", "fetch_data[124]", "fetch_data[125]", "fetch_data[126]", "fetch_data[127]", "fetch_data[128]", "fetch_data[129]", "fetch_data[138]", "fetch_data[139]", "fetch_data[140]", "fetch_data[141]", "fetch_data[142]", "fetch_data[143]", "fetch_data[144]", "fetch_data[145]", "fetch_data[154]", "fetch_data[155]", "fetch_data[156]", "fetch_data[157]", "fetch_data[158]", "fetch_data[159]", "fetch_data[160]", "fetch_data[161]", "fetch_data[170]", "fetch_data[171]", "fetch_data[172]", "fetch_data[173]", "fetch_data[174]", "fetch_data[175]", "fetch_data[176]", "fetch_data[177]", "fetch_data[186]", "fetch_data[187]", "fetch_data[188]", "fetch_data[189]", "fetch_data[190]", "fetch_data[191]", "fetch_data[192]", "fetch_data[193]", "fetch_data[202]", "fetch_data[203]", "fetch_data[204]", "fetch_data[205]", "fetch_data[206]", "fetch_data[207]", "fetch_data[208]", "fetch_data[209]", "fetch_data[218]", "fetch_data[219]", "fetch_data[220]", "fetch_data[221]", "fetch_data[222]", "fetch_data[223]", "fetch_data[224]", "fetch_data[225]", "fetch_data[234]", "fetch_data[235]", "fetch_data[236]", "fetch_data[237]", "fetch_data[238]", "fetch_data[239]", "fetch_data[240]", "fetch_data[241]", "fetch_data[250]", "fetch_data[251]", "fetch_data[252]", "fetch_data[253]", "fetch_data[254]", "fetch_data[255]"]
reason = "only bits [9:2] of each 16-bit reference sample are stored"

[[allow]]
what = "unread_input"
names = ["seed_data[59]", "seed_data[60]", "seed_data[61]", "seed_data[62]", "seed_data[63]", "seed_data[64]", "seed_data[65]", "seed_data[66]", "seed_data[67]", "seed_data[68]", "seed_data[69]", "seed_data[70]", "seed_data[71]", "seed_data[72]", "seed_data[73]", "seed_data[74]", "seed_data[75]", "seed_data[76]", "seed_data[77]", "seed_data[78]", "seed_data[79]", "seed_data[80]", "seed_data[81]", "seed_data[82]", "seed_data[83]", "seed_data[84]", "seed_data[85]", "seed_data[86]", "seed_data[87]", "seed_data[88]", "seed_data[89]", "seed_data[90]", "seed_data[91]", "seed_data[92]"]
reason = "bits [92:59] of a seed beat carry no field in any beat type"

[[allow]]
what = "constant_output"
names = ["result_data[90]", "result_data[91]", "result_data[92]", "result_data[93]", "result_data[94]", "result_data[95]", "result_data[96]", "result_data[97]", "result_data[98]", "result_data[99]", "result_data[100]", "result_data[101]", "result_data[102]", "result_data[103]", "result_data[104]", "result_data[105]", "result_data[106]", "result_data[107]", "result_data[108]", "result_data[109]", "result_data[110]", "result_data[111]", "result_data[112]", "result_data[113]", "result_data[114]", "result_data[115]", "result_data[116]", "result_data[117]", "result_data[118]", "result_data[119]", "result_data[120]", "result_data[121]", "result_data[122]", "result_data[123]", "result_data[124]", "result_data[125]", "result_data[126]", "result_data[127]"]
reason = "the result beat uses bits [89:0], the rest are driven low"

[[allow]]
what = "constant_output"
names = ["filter_data[24]", "filter_data[25]", "filter_data[26]", "filter_data[27]", "filter_data[28]", "filter_data[29]", "filter_data[30]", "filter_data[31]"]
reason = "the filter flag beat uses bits [23:0], the rest are driven low"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, each through its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.config_req_q_reg", "u_config_sync.config_ack_q_reg", "u_ring_node.commit_flag_reg", "u_config_sync.status_req_q_reg", "u_config_sync.status_ack_q_reg"]
reason = "four-phase request and acknowledge of the configuration pull and status return, and the commit flag level"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.hold_*", "u_config_sync.status_data[*]_reg"]
reason = "the ring side copies the set as it sees the pull request rise and holds it until the next request, and the core captures it after the synchronized acknowledge. The status word is loaded as the core raises its request, and the ring side writes STATUS at least one ring period less four clk periods (3.56 ns at the rated clocks) later, also under an older request after a core reset that meets a pull in flight, which is more than the one clk period of the path's max-delay constraint"


# The bench's thirteenth run, beyond the twelve that design.json may list:
# PICTURE beats taken behind waiting blocks while a new set is pulled
[[extra_bench]]
top = "brezice_gdr_tb"
files = ["tb/brezice_gdr_tb.sv"]
plusargs = ["+test=picture_set"]
