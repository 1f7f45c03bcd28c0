instance,own_before_release_dbs_mw,own_after_main_dbs_mw,own_after_sram_9.2mw_mw,signoff_mw
top cells,20.71,32.94,33.54,33.39
u_descriptor_queue.u_queue_ram0.u_macro,2.50,2.50,9.20,5.85
u_descriptor_queue.u_queue_ram1.u_macro,2.50,2.50,9.20,5.85
u_descriptor_queue.u_queue_ram2.u_macro,2.50,2.50,9.20,5.85
u_descriptor_queue.u_queue_ram3.u_macro,2.50,2.50,9.20,5.85
u_translation_cache.u_data_ram.u_macro,2.50,2.50,9.20,5.85
u_translation_cache.u_tag_ram.u_macro,2.50,2.50,9.20,5.85
u_channel0,71.49,73.36,140.36,133.41
u_channel1,71.49,73.36,140.36,133.41
u_channel2,72.02,73.90,140.90,133.41
u_channel3,71.67,73.54,140.54,133.41
total,322.39,342.11,650.91,602.17
