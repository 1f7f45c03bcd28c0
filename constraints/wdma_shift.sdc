set sdc_mode shift
source constraints/wdma.sdc
