sim/models/ICGx1_ASAP7_75t_L.sv
sim/models/fakeram7_256x32.sv
sim/models/fakeram_256x64.sv
sim/models/fakeregfile_128x64.sv
