# A mutant that is not equivalent: the reset value of the beat register inverted, so a beat is taken in the first cycle after every reset
s/^module btu_slice$/module btu_slice_mutant/
s/^      beat_valid <= 1'b0;$/      beat_valid <= 1'b1;/
