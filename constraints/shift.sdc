# Scan shift mode: both clocks at 25 MHz from the tester
set clk_px_period 40.0
set pclk_period 40.0
set scan_enable 1
source constraints/jember_warp.sdc
