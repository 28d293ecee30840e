+incdir+sim/macros
sim/macros/fakeregfile_128x64.v
sim/macros/fakeram_256x128.v
tb/ge_scan_capture_reference_tb.sv
