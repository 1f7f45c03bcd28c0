level,mode,corner,check,wns_ps,group,tns_ps,violating,endpoints
wdma_channel,func,SS,setup,7.4,clk,0.0,0,49871
wdma_channel,func,SS,hold,29.0,clk,0.0,0,49679
wdma_channel,func,FF,hold,15.7,clk,0.0,0,49679
wdma_channel,shift,SS,setup,3324.6,path delay,0.0,0,53013
wdma_channel,shift,SS,hold,29.0,clk,0.0,0,49688
wdma_channel,shift,FF,hold,15.7,clk,0.0,0,49688
wdma,func,SS,setup,9.7,clk,0.0,0,12780
wdma,func,SS,hold,35.8,clk,0.0,0,12749
wdma,func,FF,hold,15.1,clk,0.0,0,12749
wdma,shift,SS,setup,3125.0,path delay,0.0,0,13502
wdma,shift,SS,hold,35.8,clk,0.0,0,12783
wdma,shift,FF,hold,15.1,clk,0.0,0,12783
flat,func,SS,setup,7.4,clk,0.0,0,205756
flat,func,SS,hold,35.8,clk,0.0,0,204989
flat,func,FF,hold,15.1,clk,0.0,0,204989
flat,shift,SS,setup,3125.0,path delay,0.0,0,205758
flat,shift,SS,hold,35.8,clk,0.0,0,205047
flat,shift,FF,hold,15.1,clk,0.0,0,205047
