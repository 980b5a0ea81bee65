--top-module lcal_tb
tb/kit_cells.v
macros/fakeregfile_128x64.v
macros/fakeregfile_64x64.v
tb/lcal_tb.sv
