-f tests/unit/part_rtl.f
models/fakeregfile_64x64.sv
models/fakeram_256x128.sv
models/ICGx1_ASAP7_75t_R.sv
tb/ed_part_checkers.sv
tests/unit/part_tb.sv
