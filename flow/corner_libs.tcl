# The kit's Liberty of one corner (SS, TT or FF, in $corner) and the SRAM views, for the report scripts
set kit build/kit/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach pattern [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                     OA_${flavour}_${corner}_nldm_211120.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
    read_liberty $kit/asap7sc7p5t_$pattern
  }
  read_liberty [lindex [glob $kit/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_*.lib] 0]
}
read_liberty $kit/fakeram_256x64.lib
read_liberty $kit/fakeram_256x128.lib
