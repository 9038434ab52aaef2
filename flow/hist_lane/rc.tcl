# ESTIMATED WIRE RC
# The platform's layer values were fitted to its nominal extraction rules, while sign-off extracts ss with the
# maximum rules and ff with the minimum. Each corner scales them by the ratio of its rules to the nominal ones,
# averaged over the width and spacing tables of each layer.
set platform_rc {
    li1  1.49900e-04 7.176e-02
    met1 1.72375e-04 8.929e-04
    met2 1.36233e-04 8.929e-04
    met3 2.14962e-04 1.567e-04
    met4 1.48128e-04 1.567e-04
}
set rules_scale {
    ss {li1 {1.071 1.329} met1 {1.027 1.345} met2 {1.062 1.345} met3 {1.022 1.359} met4 {1.072 1.359}}
    ff {li1 {0.918 0.747} met1 {0.920 0.757} met2 {0.944 0.757} met3 {0.909 0.743} met4 {0.927 0.743}}
}

foreach corner {ss ff} {
    foreach {layer capacitance resistance} $platform_rc {
        lassign [dict get $rules_scale $corner $layer] cap_scale res_scale
        set_layer_rc -corner $corner -layer $layer \
            -capacitance [expr {$capacitance * $cap_scale}] -resistance [expr {$resistance * $res_scale}]
    }

    # The platform's via3 and via4 values lie far below the PDK's ohms per cut, which sign-off uses.
    foreach {via ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        set_layer_rc -corner $corner -via $via -resistance [expr {$ohms / 1000.0}]
    }

    set_wire_rc -corner $corner -signal -layer met1
    set_wire_rc -corner $corner -clock -layer met3
}
