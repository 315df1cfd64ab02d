# Keep the registers beside each partition's pins apart. The four copies of
# a broadcast bus (sym_, cfg_ and rd_port) load the same value, so Yosys
# merged them into one register that drove all four partitions, and one net
# from the strip to the north partitions reached 767.8 fF (R11). Apart, each
# partition's register is placed below its own pins.
setattr -set keep 1 shuksan_ce/w:near_* {%ci1:+[Q]} shuksan_ce/t:* %i

# The interpolator's window and coefficient copies (one window per lane,
# one coefficient set per lane and part) load equal values and would be
# merged the same way, tying the four product groups together again.
set interpolator {ce_interp$*}
setattr -set keep 1 $interpolator/w:window $interpolator/w:selected {%ci1:+[Q]} $interpolator/t:* %i
