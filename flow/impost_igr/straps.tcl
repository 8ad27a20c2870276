# M5 supply straps of the core grid, a VDD and VSS pair each pitch from the offset
set ::m5_strap_width 0.12
set ::m5_strap_spacing 0.072
set ::m5_strap_pitch 5.4
set ::m5_strap_offset 0.3
