# Keep-outs: rows end a halo away from every macro, so no cell sits in the
# macro's pin channel edge or against its sides. IHP needs no tap cells.
cut_rows -halo_width_x $::env(MACRO_KEEPOUT_UM) -halo_width_y $::env(MACRO_KEEPOUT_UM)
