set sdc_mode func
source constraints/wdma.sdc
