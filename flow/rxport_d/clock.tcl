# ==================================================================
# clock.tcl  rxport clock tree settings, revision D
# ==================================================================

source flow/rxport/clock.tcl

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------

# Wider leaves for power. At placement the partition's tree fell from
# 178 buffers to 118, and its clock-pin slew at typical rose from 39.4
# to 44.7 ps, under the 52 ps aimed at and the 60 ps limit. A higher
# -max_slew alone gave more leaves, not fewer, since each leaf drives
# at most 64 pins unless the clusters are allowed more.
set cts_max_slew_ps     75
set cts_options         {-sink_clustering_size 80}
