# ==================================================================
# clock.tcl  rtmr clock tree settings
# ==================================================================

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------

# The core trunk runs along the strip from the north-edge clock pin,
# with taps down to each partition's clock pin at the middle of its
# north edge. The tree takes each partition's own insertion delay from
# its timing view, so that the partition's north-edge registers and
# the selector's registers are clocked together. The housekeeping
# clock gets a small tree of its own at the west end.
set cts_buffers         {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer     BUFx12f_ASAP7_75t_R
set cts_max_skew_ps     25
set cts_max_slew_ps     60
set cts_wire_layer      M5

set cts_macro_pins      {rclk wclk}
set cts_macro_buffer    BUFx12f_ASAP7_75t_R

set cts_block_clock     clk_core
set cts_balance_buffer  BUFx4_ASAP7_75t_R
set cts_balance_step_ps 20
set cts_balance_rounds  4

# ------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------

# Aimed below the 110 ps transition limit of revision B, so that its
# ECO need not touch the tree.
set scan_enable_slew_ps 100
set scan_enable_buffers {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f}

# ------------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------------

# Fast-corner hold read 5 ps lower at sign-off, whose extraction takes
# minimum RC, than in the flow, and flat timing across the hierarchy
# reads another 4 to 6 ps lower. Repair keeps both in hand.
set hold_margin_ps      11
set setup_margin_ps     0
