+incdir+sim/macros
sim/macros/fakeregfile_128x64.v
sim/macros/fakeram_256x128.v
tb/ge_tb_tap_driver.sv
tb/ge_netlist_tb_mbist.sv
