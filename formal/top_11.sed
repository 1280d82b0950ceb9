# Mutant 11 of the top, in every slice: bit 0 of the reset value of visit_at[TEST_AT:CONTEXT_AT+1] inverted
s/^module btu_slice$/module btu_slice_mutant/
s/^      visit_at\[TEST_AT:CONTEXT_AT+1\] <= '0;$/      visit_at[TEST_AT:CONTEXT_AT+1] <= (TEST_AT-CONTEXT_AT)'(1);/
