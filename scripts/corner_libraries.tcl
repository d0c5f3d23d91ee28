# the kit's cells in every flavor, and the SRAM views, at one corner
proc read_corner_libraries {corner} {
    set processes {slow SS typical TT fast FF}
    if {![dict exists $processes $corner]} {
        error "corner $corner is none of slow, typical and fast"
    }
    set process [dict get $processes $corner]
    set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    suppress_message STA 1212
    foreach vt {L R SL} {
        foreach group {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
            lassign [split $group _] name date
            read_liberty [lindex [glob $nldm/asap7sc7p5t_${name}_${vt}VT_${process}_nldm_${date}.lib*] 0]
        }
    }

    # the SRAM views are typical only
    read_liberty $nldm/fakeregfile_128x64.lib
    read_liberty $nldm/fakeram_256x128.lib
    return $process
}
