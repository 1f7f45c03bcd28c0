step,model,scale,vdd_mv,vdd_at,vss_mv,vss_at
0,sign-off ir check as reported,1.0,13.51,"u_descriptor_queue.u_queue_ram2.u_macro (217.2, 108.4)",13.34,"u_descriptor_queue.u_queue_ram0.u_macro (217.2, 74.1)"
1,"own tool; sign-off currents (602.2 mW), resistances and six feed points a bump; each copy pins joined by an M6 plane",1.0,14.13,"u_descriptor_queue.u_queue_ram2.u_macro (217.2, 108.4)",13.62,"u_descriptor_queue.u_queue_ram1.u_macro (217.2, 91.2)"
2,as 1 with each copy pins not joined: its current shared evenly over its pin pieces,1.0,15.94,"u_descriptor_queue.u_queue_ram2.u_macro (217.2, 108.4)",16.12,"u_descriptor_queue.u_queue_ram0.u_macro (217.2, 74.1)"
3,as 2 with the own M8 and M9 sheet resistance,1.0,15.07,"u_descriptor_queue.u_queue_ram2.u_macro (217.2, 108.4)",15.02,"u_descriptor_queue.u_queue_ram1.u_macro (217.2, 91.2)"
4,as 3 fed over the 16 um pads,1.0,14.70,"u_descriptor_queue.u_queue_ram2.u_macro (217.2, 108.4)",14.65,"u_descriptor_queue.u_queue_ram1.u_macro (217.2, 91.2)"
5,as 4 with each copy current placed by its own power map (memories 9.2 mW) scaled to 133.41 mW,1.0,22.58,"stream3_data_104_port_buffer (417.7, 336.1)",21.86,"u_channel0.ir_tile_10_28 (61.0, 330.2)"
6,as 5 with the own check currents (memories 9.2 mW; 650.9 mW),1.0,23.39,"stream3_data_104_port_buffer (417.7, 336.1)",22.89,"u_channel0.ir_tile_10_28 (61.0, 330.2)"
7,own check after the fix with memories at 9.2 mW,1.25,29.24,"stream3_data_104_port_buffer (417.7, 336.1)",28.62,"u_channel0.ir_tile_10_28 (61.0, 330.2)"
7j,as 7 with each copy pins joined by an M6 plane,1.25,23.94,"u_descriptor_queue.u_queue_ram2.u_macro (217.2, 108.4)",22.24,"u_descriptor_queue.u_queue_ram1.u_macro (217.2, 91.2)"
7s,as 7 with M5-like straps of 0.216 um every 2.16 um across each copy,1.25,27.66,"stream3_data_104_port_buffer (417.7, 336.1)",26.16,"stream2_data_95_port_buffer (58.0, 336.4)"
5r,as 4 with each copy current placed by its own power map (memories 2.5 mW) scaled to 133.41 mW,1.0,18.47,"stream3_data_104_port_buffer (417.7, 336.1)",17.32,"stream2_data_95_port_buffer (58.0, 336.4)"
8,own check after the fix (memories 2.5 mW; 342.7 mW),1.25,16.34,"stream3_data_104_port_buffer (417.7, 336.1)",15.02,"stream2_data_95_port_buffer (58.0, 336.4)"
8j,as 8 with each copy pins joined by an M6 plane,1.25,8.03,"stream3_data_167_port_buffer (402.5, 336.7)",9.07,"PHY_EDGE_ROW_431_east_3_Right_4372 (475.8, 117.2)"
8s,as 8 with M5-like straps of 0.216 um every 2.16 um across each copy,1.25,15.66,"stream3_data_104_port_buffer (417.7, 336.1)",14.37,"stream2_data_95_port_buffer (58.0, 336.4)"
