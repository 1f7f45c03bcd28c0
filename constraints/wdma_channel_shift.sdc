set sdc_mode shift
source constraints/wdma_channel.sdc
