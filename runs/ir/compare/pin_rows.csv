copy,row,y_um,own_check_after_ma,own_tool_signoff_inputs_ma,signoff_ma
u_channel3,0,7.1,0.82,6.45,3.11
u_channel3,1,12.5,1.80,6.45,3.89
u_channel3,2,17.9,1.73,6.45,5.64
u_channel3,3,23.3,2.76,6.58,18.61
u_channel3,4,28.7,3.21,6.49,11.50
u_channel3,5,34.1,3.83,6.48,8.68
u_channel3,6,39.5,3.51,6.45,6.43
u_channel3,7,44.9,2.55,6.45,2.05
u_channel3,8,50.3,2.19,6.45,1.46
u_channel3,9,55.7,2.64,6.45,2.01
u_channel3,10,61.1,1.87,6.45,1.90
u_channel3,11,66.5,2.03,6.45,3.76
u_channel3,12,71.9,2.63,6.69,12.31
u_channel3,13,77.3,2.37,6.49,9.03
u_channel3,14,82.7,3.31,6.64,15.71
u_channel3,15,88.1,3.23,6.45,6.46
u_channel3,16,93.5,3.26,6.45,2.56
u_channel3,17,98.9,2.98,6.45,2.24
u_channel3,18,104.3,3.60,6.45,1.36
u_channel3,19,109.7,4.01,6.45,1.82
u_channel3,20,115.1,4.20,6.45,5.98
u_channel3,21,120.5,5.11,6.46,10.06
u_channel3,22,125.9,5.93,6.46,10.76
u_channel3,23,131.3,9.46,6.63,21.44
u_channel3,24,136.7,9.61,6.45,6.66
u_channel3,25,142.1,10.53,6.45,4.05
u_channel3,26,147.5,10.59,6.45,3.48
u_channel3,27,152.9,10.47,6.45,1.99
u_channel3,28,158.3,7.17,5.00,3.01
u_channel3,29,163.7,7.27,5.00,9.17
u_channel1,0,177.0,1.54,6.45,6.34
u_channel1,1,182.4,2.53,6.59,18.23
u_channel1,2,187.8,1.83,6.45,5.82
u_channel1,3,193.2,2.62,6.45,2.57
u_channel1,4,198.6,3.17,6.45,2.62
u_channel1,5,204.0,3.78,6.45,1.75
u_channel1,6,209.4,3.50,6.45,2.08
u_channel1,7,214.8,2.71,6.45,6.07
u_channel1,8,220.2,2.44,6.45,8.59
u_channel1,9,225.6,2.77,6.46,10.23
u_channel1,10,231.0,2.21,6.67,19.42
u_channel1,11,236.4,1.92,6.45,5.97
u_channel1,12,241.8,2.12,6.45,3.74
u_channel1,13,247.2,2.29,6.45,2.60
u_channel1,14,252.6,3.13,6.45,1.14
u_channel1,15,258.0,3.13,6.45,1.61
u_channel1,16,263.4,3.24,6.45,4.01
u_channel1,17,268.8,3.22,6.45,4.22
u_channel1,18,274.2,3.76,6.53,11.42
u_channel1,19,279.6,4.28,6.56,15.13
u_channel1,20,285.0,4.28,6.45,7.33
u_channel1,21,290.4,4.85,6.45,6.59
u_channel1,22,295.8,5.59,6.45,2.14
u_channel1,23,301.2,9.43,6.45,1.34
u_channel1,24,306.6,9.59,6.45,2.63
u_channel1,25,312.0,10.56,6.45,3.28
u_channel1,26,317.4,10.65,6.45,5.44
u_channel1,27,322.8,10.54,6.58,18.35
u_channel1,28,328.2,7.21,5.09,11.69
u_channel1,29,333.6,7.21,5.09,11.78
