# Scan mode: both clocks at 25 MHz from the tester, scan_en free
# The tester shifts and captures at 25 MHz, so one mode times the shift paths (scan_en 1), the
# capture paths (scan_en 0) and the change of scan_en into every scan-enable pin and every clock
# gate's test enable, all at 40 ns.
set clk_px_period 40.0
set pclk_period 40.0
set scan_enable free
source constraints/jember_warp.sdc
