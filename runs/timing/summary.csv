level,mode,corner,check,wns_ps,group,tns_ps,violating,endpoints
wdma_channel,func,SS,setup,11.3,clk,0.0,0,49871
wdma_channel,func,SS,hold,26.8,clk,0.0,0,49679
wdma_channel,func,FF,hold,9.3,ring_clk,0.0,0,49679
wdma_channel,shift,SS,setup,3317.8,path delay,0.0,0,53013
wdma_channel,shift,SS,hold,26.8,clk,0.0,0,49688
wdma_channel,shift,FF,hold,9.3,ring_clk,0.0,0,49688
wdma,func,SS,setup,13.9,clk,0.0,0,12780
wdma,func,SS,hold,13.7,clk,0.0,0,12749
wdma,func,FF,hold,10.5,clk,0.0,0,12749
wdma,shift,SS,setup,3174.4,path delay,0.0,0,13502
wdma,shift,SS,hold,13.7,clk,0.0,0,12783
wdma,shift,FF,hold,10.5,clk,0.0,0,12783
flat,func,SS,setup,11.3,clk,0.0,0,205756
flat,func,SS,hold,13.7,clk,0.0,0,204989
flat,func,FF,hold,9.6,clk,0.0,0,204989
flat,shift,SS,setup,3174.4,path delay,0.0,0,205758
flat,shift,SS,hold,13.7,clk,0.0,0,205047
flat,shift,FF,hold,9.6,clk,0.0,0,205047
