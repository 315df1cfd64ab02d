# Antenna repair after detailed routing reroutes its nets incrementally,
# which stops on any overflowing cell unless allowed (GRT-0232).
grt::set_allow_congestion 1
