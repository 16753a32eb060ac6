# The flow's IR-drop estimate: the supply at the typical corner, and the power of the sustained
# workload in the first whole sign-off run (223 mW, of which 64 mW is the macros' at the
# specification's figures and the rest the cells').
set ir_volts 0.7
set ir_cell_mw 159
set ir_macro_mw {fakeram_256x128 4.0 fakeregfile_128x64 2.0 fakeregfile_64x64 2.0 fakeram_256x64 2.0 fakeram7_128x64 2.0}
