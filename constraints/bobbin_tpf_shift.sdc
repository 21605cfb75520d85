set sdc_mode shift
source constraints/bobbin_tpf.sdc
