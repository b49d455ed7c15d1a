# ps and fF, from the ASAP7 libraries

create_clock -name core_clk -period 709 -waveform {0 354.5} [get_ports core_clk]
create_clock -name reg_clk -period 1418 -waveform {0 709} [get_ports reg_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan stays off in functional mode
set_case_analysis 0 [get_ports scan_en]
# the reset synchronizers are in use, not bypassed
set_case_analysis 0 [get_ports scan_mode]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set reg_arrival [at_mean_arrival reg_clk]

# fft stream
set fft_inputs [get_ports {s_fft_tvalid s_fft_tdata[*] s_fft_tuser[*] s_fft_tlast}]
set_input_delay {*}$core_arrival -max 300 $fft_inputs
set_input_delay {*}$core_arrival -min 0 $fft_inputs
set_output_delay {*}$core_arrival -max 320 [get_ports s_fft_tready]
set_output_delay {*}$core_arrival -min 0 [get_ports s_fft_tready]

# estimate stream
set_input_delay {*}$core_arrival -max 320 [get_ports m_est_tready]
set_input_delay {*}$core_arrival -min 0 [get_ports m_est_tready]
set est_outputs [get_ports {m_est_tvalid m_est_tdata[*] m_est_tuser[*] m_est_tlast}]
set_output_delay {*}$core_arrival -max 285 $est_outputs
set_output_delay {*}$core_arrival -min 0 $est_outputs

# register interface
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
    s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] irq}]
set_input_delay {*}$reg_arrival -max 700 $axil_inputs
set_input_delay {*}$reg_arrival -min 0 $axil_inputs
set_output_delay {*}$reg_arrival -max 700 $axil_outputs
set_output_delay {*}$reg_arrival -min 0 $axil_outputs

# scan ports, a fifth of the period of their chain's clock (chain 15 is on reg_clk)
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
    scan_out[14]}]
set_input_delay {*}$core_arrival -max 142 $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max 142 $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_input_delay {*}$reg_arrival -max 284 [get_ports {scan_in[15]}]
set_input_delay {*}$reg_arrival -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_arrival -max 284 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_arrival -min 0 [get_ports {scan_out[15]}]

# resets
# core_rst_n is asserted with no relation to core_clk and reaches only the asynchronous clears of its
# synchronizer, so its wire is bounded by one period instead of being timed against a clock edge.
set_max_delay -ignore_clock_latency 709 -from [get_ports core_rst_n]
# Removal has no meaning against an asynchronous assertion, and the synchronizer takes the release.
set_false_path -hold -from [get_ports core_rst_n]
# reg_rst_n is asserted with no relation to reg_clk, so it is bounded alike by one reg_clk period.
set_max_delay -ignore_clock_latency 1418 -from [get_ports reg_rst_n]
# The reg_clk synchronizer takes the release of reg_rst_n, so its removal is not checked either.
set_false_path -hold -from [get_ports reg_rst_n]
