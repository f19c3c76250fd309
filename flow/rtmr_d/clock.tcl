# ==================================================================
# clock.tcl  rtmr clock tree settings, revision D
# ==================================================================

source flow/rtmr/clock.tcl

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------

# The partition's wider leaves, for power.
set cts_max_slew_ps     75
set cts_options         {-sink_clustering_size 80}
