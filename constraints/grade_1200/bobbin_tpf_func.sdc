set sdc_mode func
source [file join [file dirname [info script]] bobbin_tpf.sdc]
