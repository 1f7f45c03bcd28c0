layer,own_ohm,signoff_ohm,unit,own_source,extraction_rules_ohm_sq
M1,1.268,1.268,per square,setRC.tcl per um x minimum width,0.563
V1,17.200,17.200,per cut,setRC.tcl per cut,
M2,0.832,0.832,per square,setRC.tcl per um x minimum width,0.535
V2,17.200,17.200,per cut,setRC.tcl per cut,
M3,0.654,0.654,per square,setRC.tcl per um x minimum width,0.563
V3,17.200,17.200,per cut,setRC.tcl per cut,
M4,0.487,0.487,per square,setRC.tcl per um x minimum width,0.433
V4,11.800,11.800,per cut,setRC.tcl per cut,
M5,0.463,0.463,per square,setRC.tcl per um x minimum width,0.456
V5,11.800,11.800,per cut,setRC.tcl per cut,
M6,0.380,0.380,per square,setRC.tcl per um x minimum width,0.380
V6,8.200,8.200,per cut,setRC.tcl per cut,
M7,0.401,0.401,per square,setRC.tcl per um x minimum width,0.400
V7,8.200,8.200,per cut,setRC.tcl per cut,
M8,0.336,0.401,per square,extraction rules 8.4e-3 kohm/um x 0.040 um,0.338
V8,6.300,6.300,per cut,setRC.tcl per cut,
M9,0.356,0.401,per square,extraction rules 8.9e-3 kohm/um x 0.040 um,0.356
