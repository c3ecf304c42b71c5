# Top settings of the 1.125 GHz grade

# Pins
# Every pin keeps release 1.0's shape and place, so the chip's wiring to the block is unchanged. Without the
# table the pin placer follows the netlist, and the mended top's netlist moved the side pins.
set pin_table pins_release_1_0.tcl
