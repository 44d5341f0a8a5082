rtl/macros/fakeregfile_128x64.sv
rtl/macros/fakeregfile_64x64.sv
rtl/macros/fakeram_256x128.sv
