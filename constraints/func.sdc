# Functional mode: clk_px at 133 MHz, pclk at 50 MHz, scan off
set clk_px_period 7.52
set pclk_period 20.0
set scan_enable 0
source constraints/jember_warp.sdc
