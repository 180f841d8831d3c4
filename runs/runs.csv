run,stage,flip-flops,netlist cells,wns_ns,tns_ns,hold_ns,overflow_tracks,area_um2,utilization_pct,record
01a,placed,6264,,-1.787,-35.051,-0.463,,1571713,54,01_setup_repair.rst
01b,placed,6264,,0.575,0.000,-0.463,101,1563203,54,01_setup_repair.rst
02,global placement,6264,,,,,,,,02_global_place_check.rst
03a,placed,6268,,0.396,0.000,-0.397,101,1560155,54,03_channel_blockages.rst
03b,placed,6268,,0.547,0.000,-0.370,127,,54,03_channel_blockages.rst
04a,placed,6277,,-0.135,-0.135,-0.427,11,1560926,54,04_port_registers.rst
04b,placed,6277,,0.429,0.000,-0.464,45,1559803,54,04_port_registers.rst
05a,placed,6302,,0.339,0.000,-0.632,308,1561713,54,05_synthesis_buffers.rst
05b,placed,6302,,0.427,0.000,-0.447,3,1561964,54,05_synthesis_buffers.rst
06a,placed,6302,,0.421,0.000,-0.447,190,1563263,54,06_placed_design.rst
06b,placed,6334,25362,0.585,0.000,-0.414,101,1580609,54,06_placed_design.rst
