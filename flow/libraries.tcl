# Jerez-OGF libraries for every stage

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)

# slow corner for setup, fast corner for hold
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO OA SIMPLE} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }

    # The macros have a typical view only, which serves both corners.
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
}
