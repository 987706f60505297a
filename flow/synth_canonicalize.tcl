# The line buffer's per-slot copies of the beat's half have equal inputs, and merging
# them would put all 3,200 column pre-select muxes back on one register.
setattr -set keep 1 */w:*column_half %ci1 */c:* %i
