set sdc_mode func
source constraints/bobbin_tpf.sdc
