# ==================================================================
# clock.tcl  rxport clock tree settings, revision D
# ==================================================================

source flow/rxport/clock.tcl

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------

# Wider leaves for power. On C1's RTL the partition's tree fell from 178
# buffers to 118 at placement, but D's gates each start a gated branch,
# and on D's RTL the tree keeps 183 buffers against 182 with C's
# settings. The top's tree falls from 125 to 89. Each leaf drives at most
# 64 pins unless the clusters are allowed more.
set cts_max_slew_ps     75
set cts_options         {-sink_clustering_size 80}

# ------------------------------------------------------------------
# Register file clock pins
# ------------------------------------------------------------------

# Each register file's clocks have gates of their own, and the pins stay
# on them through the tree stage.
set cts_macro_gates     1

# ------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------

# Placement's repair leaves about 80 inverters in D's enable tree. Left
# out of the sizing, the tree's repair under the case analysis shrank
# them to INVx2, and sign-off read 255 ps on their loads at SS.
set scan_enable_inverters {INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
