# ============================================================================
# libraries.tcl : timing views of the top at the slow and fast corners
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

# SS (0.63 V, 100 C) for setup and hold, FF for hold
define_corners SS FF

foreach corner {SS FF} {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }

    # Typical view only, at both corners: the SDC derates it
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib

    # The partition stays a black box for timing until its layout hands over
    # a view of this corner.
    set part_lib [file join $::env(TOP_PART_VIEWS) tcu_part.$corner.lib]
    if {[file exists $part_lib]} {
        read_liberty -corner $corner $part_lib
    }
}
