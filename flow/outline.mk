# outline settings that both levels read (doc/plan.rst, Sizes and margins)
export CHANNEL_UM = 30
export STRAP_PITCH_UM = 76.8
