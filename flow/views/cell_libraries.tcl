# The kit's cells at one corner, every threshold the flow uses, for a session of one corner.
set corner $::env(VIEW_CORNER)
set library $::env(PLATFORM_DIR)/lib/NLDM
set tag [dict get {slow SS typical TT fast FF} $corner]

foreach vt {LVT RVT SLVT} {
  read_liberty $library/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $library/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  read_liberty $library/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
}
