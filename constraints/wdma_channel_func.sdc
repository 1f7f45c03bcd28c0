set sdc_mode func
source constraints/wdma_channel.sdc
