source /opt/signoff/sdc.tcl

# The layout flow reads this file alone and gets free scan enables. The files of the modes func and shift set
# dsc_mode first.
if {![info exists dsc_mode]} {
    set dsc_mode flow
}

# CLOCKS
set core_period [expr {$dsc_mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk_in]
create_generated_clock -name ring_clk_out -source [get_ports ring_clk_in] -divide_by 1 [get_ports ring_clk_out]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# SCAN ENABLE
# The shift mode times both enables, because an ICG whose SE is held high passes no edge in the timer, and the
# flow leaves them free so that shift paths get hold repair.
if {$dsc_mode eq "func"} {
    # Functional mode: scan flops take D and clock gates follow their enables
    set_case_analysis 0 [get_ports {scan_en scan_en_ring}]
}

# BOUNDARY
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so they carry twice the derate of the standard cells.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# FILL BUS
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 350 [get_ports fill_in_*]
set_input_delay {*}$core_outside -min 0 [get_ports fill_in_*]
set_output_delay {*}$core_outside -max 350 [get_ports fill_out_*]
set_output_delay {*}$core_outside -min 0 [get_ports fill_out_*]

# FILL REQUEST
set_input_delay {*}$core_outside -max 500 [get_ports req_ready]
set_input_delay {*}$core_outside -min 0 [get_ports req_ready]
set_output_delay {*}$core_outside -max 500 [get_ports {req_valid req_addr[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {req_valid req_addr[*]}]

# VOXEL STREAM
set_input_delay {*}$core_outside -max 450 [get_ports vox_ready]
set_input_delay {*}$core_outside -min 0 [get_ports vox_ready]
set_output_delay {*}$core_outside -max 450 [get_ports {vox_valid vox_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {vox_valid vox_data[*]}]

# RING
# Ring ports are timed at the pins. The neighbour captures ring_out_* on the rising edge of its ring clock,
# which is ring_clk_out here, and the falling-edge launch gives it half a period of hold.
set_input_delay -clock ring_clk -max 4000 [get_ports ring_in_*]
set_input_delay -clock ring_clk -min 0 [get_ports ring_in_*]
set_output_delay -clock ring_clk_out -max 4000 [get_ports ring_out_*]
set_output_delay -clock ring_clk_out -min 0 [get_ports ring_out_*]

# SCAN
# Chains 0 to 7 shift on clk and chain 8 on ring_clk, each with its own enable.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 450 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 450 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 450 [get_ports {scan_en_ring scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_en_ring scan_in[8]}]
set_output_delay {*}$ring_outside -max 450 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]

# CROSSINGS
# clk and ring_clk are asynchronous. Every crossing passes a two-flop synchronizer or carries data that a
# handshake holds stable, so a bound on its delay replaces the setup check and there is no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] ;# acknowledge and status to the ring
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] ;# request, command and configuration to the core
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk] ;# asynchronous, bounded above
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk] ;# asynchronous, bounded above

# RESETS
# Both reset pins are asynchronous and reach only the first stage of their synchronizers, so they are bounded
# like a crossing.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] ;# asynchronous pins
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] ;# asynchronous pins, bounded above

# The flow leaves scan_en free, but it switches only in shift, where clk runs at 10 ns, and func holds it
# low. Its paths therefore get the shift period, ten flow cycles, so that placement does not build a 1 ns
# tree to 12,000 scan enables. The modes func and shift never read this exception.
if {$dsc_mode eq "flow"} {
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold 9 -from [get_ports scan_en]
}
