# The flow's IR-drop estimate: the supply at the typical corner, and the power of the sustained
# workload in sign-off run r16 (227 mW by the instances' Liberty views: 163 mW in the cells and
# 64 mW in the macros), with the power that the specification adds to each macro (4 mW for a
# 256x128 RAM, 2 mW for the others), as the sign-off drop analysis counts it: 339 mW in all.
set ir_volts 0.7
set ir_cell_mw 163
set ir_macro_mw {fakeram_256x128 4.66 fakeregfile_128x64 3.86 fakeregfile_64x64 8.88 fakeram_256x64 4.62 fakeram7_128x64 2.68}
