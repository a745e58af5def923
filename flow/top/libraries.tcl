# ============================================================================
# libraries.tcl : timing views of the top at the slow corner
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# Typical view only: the SDC derates it
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# The partition has no Liberty until its layout writes one, and stays a black
# box for timing until then.
if {[info exists ::env(TOP_PART_LIB)] && [file exists $::env(TOP_PART_LIB)]} {
    read_liberty $::env(TOP_PART_LIB)
}
