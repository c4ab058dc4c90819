# Flow constraints: functional clocks with scan_en left free
# The flow sees capture and shift paths in one session this way, so placement and repair also
# fix the hold of the short shift paths between neighbouring scan flops.
set clk_px_period 7.52
set pclk_period 20.0
set scan_enable free
source constraints/jember_warp.sdc
