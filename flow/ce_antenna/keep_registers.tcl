# Keep the sequencer's bank-select flops apart. Bits fft_source[1] and
# fft_destination[0] load the same value in every state, so Yosys merges
# them, and sign-off's RTL comparison then fails on the merged flop because
# it matches registers one by one.
setattr -set keep 1 ce_antenna_seq*/w:fft_source ce_antenna_seq*/w:fft_destination %u {%ci1:+[Q]} ce_antenna_seq*/t:* %i
