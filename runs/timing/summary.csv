level,mode,corner,check,wns_ps,group,tns_ps,violating,endpoints
wdma_channel,func,SS,setup,19.1,clk,0.0,0,49871
wdma_channel,func,SS,hold,20.1,clk,0.0,0,49679
wdma_channel,func,FF,hold,3.0,clk,0.0,0,49679
wdma_channel,shift,SS,setup,3405.6,path delay,0.0,0,53013
wdma_channel,shift,SS,hold,20.1,clk,0.0,0,49688
wdma_channel,shift,FF,hold,3.0,clk,0.0,0,49688
wdma,func,SS,setup,10.5,clk,0.0,0,12777
wdma,func,SS,hold,32.3,clk,0.0,0,12748
wdma,func,FF,hold,11.2,clk,0.0,0,12748
wdma,shift,SS,setup,3220.4,path delay,0.0,0,13499
wdma,shift,SS,hold,32.3,clk,0.0,0,12782
wdma,shift,FF,hold,11.2,clk,0.0,0,12782
flat,func,SS,setup,10.7,clk,0.0,0,205769
flat,func,SS,hold,26.1,clk,0.0,0,204988
flat,func,FF,hold,14.7,clk,0.0,0,204988
flat,shift,SS,setup,2523.9,path delay,0.0,0,219035
flat,shift,SS,hold,26.1,clk,0.0,0,205026
flat,shift,FF,hold,-2.2,clk,-4.8,5,205026
