# Constraints of every mode, read after the mode's file has set the periods and scan_en

# clk_px
create_clock -name clk_px -period $clk_px_period [get_ports clk_px]
set_clock_uncertainty -setup 0.23 [get_clocks clk_px]
set_clock_uncertainty -hold 0.05 [get_clocks clk_px]

# pclk
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Clock tree slew
# Every pin of both trees, buffers and gates included, stays within the slew that the clock-pin
# bar of 150 ps at the typical corner comes to at the slow corner (specification, Clock tree).
set_max_transition -clock_path 0.200 [get_clocks {clk_px pclk}]

# Scan enable
if {$scan_enable ne "free"} {
    # Functional mode holds scan_en at 0: it changes only in test, with both clocks at 25 MHz
    # from the tester, so its change into the root gate's test enable is no 7.52 ns path.
    set_case_analysis $scan_enable [get_ports scan_en]
}

# Drive and load at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set px_outside [at_mean_arrival clk_px]
set apb_outside [at_mean_arrival pclk]

# Fetch port
set fetch_inputs [get_ports {fetch_req_ready fetch_rsp_valid fetch_rsp_data[*]}]
set fetch_outputs [get_ports {fetch_req_valid fetch_req_addr[*] fetch_rsp_ready}]
set_input_delay {*}$px_outside -max 4.1 $fetch_inputs
set_input_delay {*}$px_outside -min 0.0 $fetch_inputs
set_output_delay {*}$px_outside -max 4.1 $fetch_outputs
set_output_delay {*}$px_outside -min 0.0 $fetch_outputs

# Output stream
set stream_inputs [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser m_axis_tlast}]
set_input_delay {*}$px_outside -max 3.0 $stream_inputs
set_input_delay {*}$px_outside -min 0.0 $stream_inputs
set_output_delay {*}$px_outside -max 3.0 $stream_outputs
set_output_delay {*}$px_outside -min 0.0 $stream_outputs

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*] presetn}]
set apb_outputs [get_ports {apb_pready apb_prdata[*] apb_pslverr}]
set_input_delay {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Pixel reset
# rst_px_n feeds the reset input register near the south pins and the three handshake output
# registers (fetch_req_valid and fetch_rsp_ready at the fetch pins on the west edge, m_axis_tvalid
# at the stream pins on the east edge), which take the reset term ahead of it. In front of each it
# meets only the AND with the register's next value, at the end of a buffered wire of up to about
# 1.8 mm, so the reset controller outside may take half the period and the wire has the rest.
set_input_delay {*}$px_outside -max [expr {0.5 * $clk_px_period}] [get_ports rst_px_n]
set_input_delay {*}$px_outside -min 0.0 [get_ports rst_px_n]

# Scan
# The tester reaches the scan pins through the chip's test multiplexers. We give it a quarter of the
# chain's clock period on each side, which is 10 ns while shifting at 25 MHz. Chain 0 is the pclk
# chain and chains 1 to 7 are on clk_px.
set scan_px_budget [expr {0.25 * $clk_px_period}]
set scan_apb_budget [expr {0.25 * $pclk_period}]
set scan_px_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_px_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$px_outside -max $scan_px_budget $scan_px_inputs
set_input_delay {*}$px_outside -min 0.0 $scan_px_inputs
set_output_delay {*}$px_outside -max $scan_px_budget $scan_px_outputs
set_output_delay {*}$px_outside -min 0.0 $scan_px_outputs
set_input_delay {*}$apb_outside -max $scan_apb_budget [get_ports {scan_in[0]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$apb_outside -max $scan_apb_budget [get_ports {scan_out[0]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$px_outside -max $scan_px_budget [get_ports scan_en]
set_input_delay {*}$px_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb_outside -max $scan_apb_budget [get_ports scan_en] -add_delay
set_input_delay {*}$apb_outside -min 0.0 [get_ports scan_en] -add_delay

# Crossings between pclk and clk_px
# ENABLE and the commit request reach clk_px through two-flop synchronizers, and the shadowed settings
# and weights are copied only after the request has passed them, with writes refused meanwhile. One
# clk_px period bounds every such path, so no bit lands later than the request that qualifies it.
set_max_delay $clk_px_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_px]
# Hold has no meaning between unrelated clocks; the bound above stays.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_px]
# The acknowledge and the status bits return to pclk through two-flop synchronizers. The same bound
# keeps their skew well inside one pclk cycle.
set_max_delay $clk_px_period -ignore_clock_latency -from [get_clocks clk_px] -to [get_clocks pclk]
# Hold has no meaning between unrelated clocks; the bound above stays.
set_false_path -hold -from [get_clocks clk_px] -to [get_clocks pclk]
