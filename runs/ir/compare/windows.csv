rail,x0_um,y0_um,signoff_mv,own_tool_signoff_inputs_mv,own_tool_signoff_inputs_joined_mv,own_check_after_mv
VDD,0,320,6.06,8.76,5.78,10.78
VDD,40,320,6.60,9.12,6.78,11.22
VDD,80,320,7.98,12.84,7.95,15.84
VDD,120,320,7.58,12.22,7.73,14.89
VDD,160,320,2.76,2.78,2.37,2.54
VDD,200,320,2.72,2.78,2.32,0.65
VDD,240,320,1.99,2.77,1.82,1.32
VDD,280,320,4.26,7.12,3.70,5.84
VDD,320,320,7.07,9.95,6.98,10.15
VDD,360,320,7.57,11.32,7.53,14.51
VDD,400,320,8.03,12.67,7.84,16.34
VDD,440,320,4.74,7.35,4.16,9.52
VDD,0,280,6.35,7.97,5.97,9.44
VDD,200,280,2.51,2.84,2.13,0.70
VDD,240,280,2.43,3.04,2.12,0.90
VDD,440,280,7.22,11.33,6.22,12.66
VDD,0,240,5.92,7.00,5.19,6.27
VDD,200,240,2.53,3.24,2.30,1.36
VDD,240,240,2.44,3.27,2.40,1.26
VDD,440,240,6.84,11.13,5.79,12.17
VDD,0,200,3.86,6.60,3.14,3.49
VDD,200,200,2.89,3.78,2.72,1.88
VDD,240,200,2.74,3.12,2.35,1.60
VDD,440,200,3.20,4.13,2.26,2.43
VDD,0,160,3.31,4.74,2.58,4.02
VDD,40,160,3.56,5.82,2.76,4.93
VDD,80,160,3.53,5.55,2.77,4.71
VDD,120,160,3.58,5.61,2.89,3.34
VDD,160,160,3.58,5.63,3.01,3.13
VDD,200,160,2.98,3.35,2.80,1.94
VDD,240,160,3.45,4.12,3.44,2.09
VDD,280,160,3.39,4.03,3.40,1.53
VDD,320,160,3.73,5.79,2.95,4.63
VDD,360,160,3.74,5.83,2.85,4.79
VDD,400,160,3.51,4.53,2.49,3.56
VDD,440,160,3.70,5.35,2.54,3.88
VDD,0,120,7.53,10.68,6.74,12.07
VDD,200,120,11.61,12.54,10.79,5.82
VDD,240,120,4.21,4.42,3.80,3.29
VDD,440,120,4.09,4.65,3.63,4.33
VDD,0,80,7.43,10.61,6.69,11.93
VDD,200,80,13.51,15.94,14.13,7.63
VDD,240,80,7.58,9.54,7.83,6.59
VDD,440,80,6.40,9.03,4.93,7.82
VDD,0,40,4.05,6.62,3.12,2.51
VDD,200,40,6.79,7.14,6.19,4.03
VDD,240,40,6.34,9.96,5.86,4.85
VDD,440,40,4.43,7.30,2.77,4.94
VDD,0,0,4.37,8.10,3.46,2.56
VDD,40,0,3.68,6.23,2.84,1.26
VDD,80,0,3.74,7.32,3.05,2.20
VDD,120,0,3.74,7.26,3.10,2.16
VDD,160,0,4.00,5.97,3.88,2.66
VDD,200,0,5.10,7.69,5.14,4.20
VDD,240,0,6.96,11.87,7.51,6.95
VDD,280,0,4.22,12.14,4.36,5.13
VDD,320,0,3.91,10.43,3.50,3.82
VDD,360,0,3.90,6.76,2.97,1.82
VDD,400,0,3.91,7.20,2.96,1.92
VDD,440,0,3.84,5.60,2.73,1.59
VSS,0,320,5.61,8.60,5.02,11.07
VSS,40,320,7.49,11.64,6.97,15.02
VSS,80,320,7.03,10.42,6.81,13.12
VSS,120,320,6.61,9.37,6.36,9.34
VSS,160,320,3.92,6.62,3.22,5.10
VSS,200,320,1.52,2.00,1.34,0.91
VSS,240,320,2.72,2.75,2.21,0.63
VSS,280,320,2.73,2.67,2.21,2.81
VSS,320,320,7.08,11.55,6.79,14.23
VSS,360,320,7.55,11.83,7.08,14.59
VSS,400,320,6.04,8.52,6.03,10.35
VSS,440,320,4.32,7.19,3.69,8.72
VSS,0,280,6.78,10.74,5.40,12.10
VSS,200,280,2.43,3.01,2.08,0.92
VSS,240,280,2.65,2.79,2.14,0.69
VSS,440,280,7.96,9.18,7.46,10.86
VSS,0,240,6.51,10.66,5.07,11.79
VSS,200,240,2.71,3.37,2.54,1.41
VSS,240,240,2.81,3.48,2.64,1.67
VSS,440,240,7.17,8.32,6.69,8.09
VSS,0,200,3.00,3.99,2.05,2.44
VSS,200,200,2.31,2.93,2.23,1.58
VSS,240,200,3.13,3.72,2.71,1.84
VSS,440,200,4.20,6.74,3.38,3.57
VSS,0,160,3.75,5.37,2.44,3.80
VSS,40,160,3.04,4.14,2.27,3.44
VSS,80,160,3.69,5.92,2.88,4.72
VSS,120,160,3.63,5.81,2.90,4.45
VSS,160,160,3.26,4.05,3.34,1.56
VSS,200,160,3.61,4.61,3.98,2.62
VSS,240,160,2.71,3.34,2.45,1.91
VSS,280,160,3.56,5.44,2.78,3.11
VSS,320,160,3.53,5.41,2.79,3.22
VSS,360,160,3.45,5.71,2.92,4.70
VSS,400,160,3.52,5.86,2.92,4.81
VSS,440,160,3.15,4.50,2.41,3.54
VSS,0,120,3.74,4.81,3.38,4.08
VSS,200,120,8.05,10.30,10.05,5.14
VSS,240,120,4.71,5.76,4.64,3.25
VSS,440,120,8.70,12.13,7.97,13.91
VSS,0,80,6.33,9.05,4.66,7.85
VSS,200,80,13.23,16.06,13.62,7.62
VSS,240,80,6.15,9.66,7.77,4.34
VSS,440,80,9.28,12.67,8.57,14.54
VSS,0,40,4.88,7.63,2.92,5.50
VSS,200,40,13.34,16.12,12.68,7.58
VSS,240,40,6.34,10.60,8.07,4.79
VSS,440,40,4.26,6.69,3.60,2.36
VSS,0,0,3.89,5.87,2.78,1.57
VSS,40,0,4.05,7.10,3.07,1.97
VSS,80,0,3.92,6.39,3.06,1.81
VSS,120,0,4.07,11.27,4.00,4.39
VSS,160,0,4.57,13.07,5.08,5.75
VSS,200,0,7.04,13.72,7.79,7.67
VSS,240,0,5.53,7.94,5.72,4.94
VSS,280,0,3.94,5.69,3.50,2.62
VSS,320,0,3.81,7.17,3.22,2.24
VSS,360,0,3.81,7.17,3.23,2.25
VSS,400,0,3.66,6.37,3.06,1.26
VSS,440,0,4.87,7.97,4.19,3.13
