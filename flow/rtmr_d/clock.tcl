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

# ------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------

# The top's first layout of D left 78 scan enable pins of the selector's
# first level behind one BUFx12f at 131.6 ps. Such a net is split.
set scan_enable_split   1

# ------------------------------------------------------------------
# Register file clock pins
# ------------------------------------------------------------------

# Each register file's clocks have gates of their own, and the pins stay
# on them through the tree stage.
set cts_macro_gates     1
