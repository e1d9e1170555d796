# The kit's cells and the SRAMs at one corner ($corner, SS or FF). The SRAMs
# have a typical view only, which stands in at every corner.
if { $corner ni {SS FF} } {
  error "corner is $corner, not SS or FF"
}
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach part [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                  OA_${vt}VT_${corner}_nldm_211120.lib.gz SEQ_${vt}VT_${corner}_nldm_220123.lib \
                  SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
    read_liberty $library_dir/asap7sc7p5t_$part
  }
}
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeram_256x64.lib
