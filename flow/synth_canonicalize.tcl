# Registers that are copied on purpose, so that each copy sits with its own loads, take equal
# inputs, and synthesis would merge them back into one. The keep attribute on the copies'
# cells stops that. Each selection is the cells that drive the named wires: the wires' input
# cone, less the wires themselves.
#
# The line buffer's per-slot copies of the beat's half (3,200 column pre-select muxes).
setattr -set keep 1 w:*column_half %ci1 w:* %d
# Each lane row's copies of its slot number, one for each group of multiplexers.
setattr -set keep 1 w:*row_slot_copy w:*row_slot_sixteen %u w:*row_slot_window %u %ci1 w:* %d
