# The grade's func mode with the ECO's own constraints
source [file join [file dirname [info script]] ../grade_1200/bobbin_tpf_func.sdc]
source [file join [file dirname [info script]] bobbin_tpf_eco2.sdc]
