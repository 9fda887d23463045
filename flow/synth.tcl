# Flat synthesis of brezice_gdr at the slow corner

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse stage, flattened
set synth_args [list {*}$::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $::env(DESIGN_NAME) -flatten -run :fine {*}$synth_args

# Every memory must be a macro
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# Fine stage to generic gates
synth -top $::env(DESIGN_NAME) -run fine:check {*}$synth_args
chformal -remove
delete t:\$print

# Register names follow the RTL, one flop per bit
splitnets
renames -wire -suffix _reg t:*DFF*
opt -purge

# Full and half adder cells, only when a map is given
if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

# Fine clock gates on shared register enables. SE is tied low here and moved
# to scan_en by the scan step after floorplan.
clockgate -pos $::env(BREZICE_ICG_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(BREZICE_ICG_MIN_FLOPS)
opt_clean

# Flops from the first Vt only
dfflibmap -liberty $::env(BREZICE_DFF_LIB) {*}$lib_dont_use_args
opt
setundef -zero

# Combinational mapping over all three Vt flavours
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

set report [open $::env(REPORTS_DIR)/synth_vt_mix.txt w]
set total [llength [split [string trim [tee -q -s result.string select -list t:*]] "\n"]]
foreach flavour {L R SL} {
  set found [string trim [tee -q -s result.string select -list t:*_ASAP7_75t_$flavour]]
  set count [expr { $found eq "" ? 0 : [llength [split $found "\n"]] }]
  puts $report [format "%-3s %7d of %7d  %6.2f%%" $flavour $count $total [expr { 100.0 * $count / max($total, 1) }]]
}
close $report

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
