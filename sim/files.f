sim/fakeram_256x128.sv
sim/fakeregfile_128x64.sv
sim/fakeregfile_64x64.sv
sim/ICGx4_ASAP7_75t_R.sv
sim/TIEHIx1_ASAP7_75t_R.sv
sim/TIELOx1_ASAP7_75t_R.sv
