# Fersmite-PNT, mode func, faster speed grade at 1.1875 GHz (times in ps, capacitance in fF)
# Written by scripts/fast_grade.py from constraints/pnt_func.sdc: do not edit.

# core clock, from the clock spine at the southeast corner
create_clock -name core_clk -period 842.1 [get_ports core_clk]

# forwarded lane clocks, one per channelizer, unrelated in phase
create_clock -name fwd_clk0 -period 842.1 [get_ports fwd_clk0]
create_clock -name fwd_clk1 -period 842.1 [get_ports fwd_clk1]
create_clock -name fwd_clk2 -period 842.1 [get_ports fwd_clk2]
create_clock -name fwd_clk3 -period 842.1 [get_ports fwd_clk3]

# register file clock
create_clock -name apb_clk -period 8000 [get_ports apb_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode holds the scan muxes and clock-gate test enables off
set_case_analysis 0 [get_ports scan_en] ;# functional mode

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_32x46]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_32x46]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]
set fwd_clk0_outside [at_mean_arrival fwd_clk0]
set fwd_clk1_outside [at_mean_arrival fwd_clk1]
set fwd_clk2_outside [at_mean_arrival fwd_clk2]
set fwd_clk3_outside [at_mean_arrival fwd_clk3]

# receive lanes
# Data is valid from 200 ps before to 200 ps after each rising forwarded edge at the pins,
# so it may change from 200 ps after an edge until 200 ps before the next one.
set_input_delay -clock fwd_clk0 -max 642.1 [get_ports {rx0_data* rx0_valid rx0_sob}]
set_input_delay -clock fwd_clk0 -min 200 [get_ports {rx0_data* rx0_valid rx0_sob}]
set_input_delay -clock fwd_clk1 -max 642.1 [get_ports {rx1_data* rx1_valid rx1_sob}]
set_input_delay -clock fwd_clk1 -min 200 [get_ports {rx1_data* rx1_valid rx1_sob}]
set_input_delay -clock fwd_clk2 -max 642.1 [get_ports {rx2_data* rx2_valid rx2_sob}]
set_input_delay -clock fwd_clk2 -min 200 [get_ports {rx2_data* rx2_valid rx2_sob}]
set_input_delay -clock fwd_clk3 -max 642.1 [get_ports {rx3_data* rx3_valid rx3_sob}]
set_input_delay -clock fwd_clk3 -min 200 [get_ports {rx3_data* rx3_valid rx3_sob}]

# east outputs
set_output_delay {*}$core_outside -max 450 [get_ports {out*_data* out_valid out_sob}]
set_output_delay {*}$core_outside -min 0 [get_ports {out*_data* out_valid out_sob}]

# APB
set_input_delay {*}$apb_outside -max 3600 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_outside -max 3600 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]

# scan ports
# The chain heads are deselected by scan_en here, and nothing outside samples the chain tails
# in this mode, so the scan outputs are timed in mode shift only.
set_input_delay {*}$fwd_clk0_outside -max 100 [get_ports {scan_in[0]}]
set_input_delay {*}$fwd_clk0_outside -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$fwd_clk1_outside -max 100 [get_ports {scan_in[1]}]
set_input_delay {*}$fwd_clk1_outside -min 0 [get_ports {scan_in[1]}]
set_input_delay {*}$fwd_clk2_outside -max 100 [get_ports {scan_in[2]}]
set_input_delay {*}$fwd_clk2_outside -min 0 [get_ports {scan_in[2]}]
set_input_delay {*}$fwd_clk3_outside -max 100 [get_ports {scan_in[3]}]
set_input_delay {*}$fwd_clk3_outside -min 0 [get_ports {scan_in[3]}]
set_input_delay {*}$apb_outside -max 100 [get_ports {scan_in[4]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[4]}]
set_input_delay {*}$core_outside -max 100 [get_ports {scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_output_delay {*}$fwd_clk0_outside 0 [get_ports {scan_out[0]}]
set_output_delay {*}$fwd_clk1_outside 0 [get_ports {scan_out[1]}]
set_output_delay {*}$fwd_clk2_outside 0 [get_ports {scan_out[2]}]
set_output_delay {*}$fwd_clk3_outside 0 [get_ports {scan_out[3]}]
set_output_delay {*}$apb_outside 0 [get_ports {scan_out[4]}]
set_output_delay {*}$core_outside 0 [get_ports {scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_false_path -to [get_ports scan_out*] ;# timed in mode shift

# resets
# Both reset pins are asynchronous and enter through reset synchronizers, so they are bounded
# to one core cycle to the first stage and have no hold check.
set_max_delay -ignore_clock_latency 842.1 -from [get_ports {core_rst_n apb_rst_n}] ;# asynchronous reset pins
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}] ;# asynchronous reset pins

# clock-domain crossings
# Every crossing is a Gray pointer, a toggle or a four-phase request through a two-flop
# synchronizer, or data held stable behind one. The bound keeps the bits of a pointer and of a
# held word within two thirds of a core cycle of each other, so the far side sees at most one
# code step. The hold check is meaningless between unrelated clocks.
set_max_delay -ignore_clock_latency 560 -from [get_clocks fwd_clk0] -to [get_clocks core_clk] ;# synchronized crossing
set_max_delay -ignore_clock_latency 560 -from [get_clocks core_clk] -to [get_clocks fwd_clk0] ;# synchronized crossing
set_false_path -hold -from [get_clocks fwd_clk0] -to [get_clocks core_clk] ;# unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fwd_clk0] ;# unrelated clocks
set_max_delay -ignore_clock_latency 560 -from [get_clocks fwd_clk1] -to [get_clocks core_clk] ;# synchronized crossing
set_max_delay -ignore_clock_latency 560 -from [get_clocks core_clk] -to [get_clocks fwd_clk1] ;# synchronized crossing
set_false_path -hold -from [get_clocks fwd_clk1] -to [get_clocks core_clk] ;# unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fwd_clk1] ;# unrelated clocks
set_max_delay -ignore_clock_latency 560 -from [get_clocks fwd_clk2] -to [get_clocks core_clk] ;# synchronized crossing
set_max_delay -ignore_clock_latency 560 -from [get_clocks core_clk] -to [get_clocks fwd_clk2] ;# synchronized crossing
set_false_path -hold -from [get_clocks fwd_clk2] -to [get_clocks core_clk] ;# unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fwd_clk2] ;# unrelated clocks
set_max_delay -ignore_clock_latency 560 -from [get_clocks fwd_clk3] -to [get_clocks core_clk] ;# synchronized crossing
set_max_delay -ignore_clock_latency 560 -from [get_clocks core_clk] -to [get_clocks fwd_clk3] ;# synchronized crossing
set_false_path -hold -from [get_clocks fwd_clk3] -to [get_clocks core_clk] ;# unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fwd_clk3] ;# unrelated clocks
set_max_delay -ignore_clock_latency 560 -from [get_clocks apb_clk] -to [get_clocks core_clk] ;# synchronized crossing
set_max_delay -ignore_clock_latency 560 -from [get_clocks core_clk] -to [get_clocks apb_clk] ;# synchronized crossing
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk] ;# unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk] ;# unrelated clocks
