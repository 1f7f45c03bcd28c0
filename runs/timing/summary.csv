level,mode,corner,check,wns_ps,group,tns_ps,violating,endpoints
wdma_channel,func,SS,setup,3.6,clk,0.0,0,49871
wdma_channel,func,SS,hold,32.1,clk,0.0,0,49679
wdma_channel,func,FF,hold,19.3,clk,0.0,0,49679
wdma_channel,shift,SS,setup,3350.5,path delay,0.0,0,53013
wdma_channel,shift,SS,hold,32.1,clk,0.0,0,49688
wdma_channel,shift,FF,hold,19.3,clk,0.0,0,49688
wdma,func,SS,setup,5.2,clk,0.0,0,12777
wdma,func,SS,hold,25.0,clk,0.0,0,12748
wdma,func,FF,hold,11.7,clk,0.0,0,12748
wdma,shift,SS,setup,3033.0,path delay,0.0,0,13499
wdma,shift,SS,hold,25.0,clk,0.0,0,12782
wdma,shift,FF,hold,11.7,clk,0.0,0,12782
flat,func,SS,setup,-37.6,clk,-130.6,9,205769
flat,func,SS,hold,17.9,clk,0.0,0,204988
flat,func,FF,hold,9.3,clk,0.0,0,204988
flat,shift,SS,setup,2361.8,path delay,0.0,0,219035
flat,shift,SS,hold,17.9,clk,0.0,0,205026
flat,shift,FF,hold,-2.1,clk,-5.5,6,205026
