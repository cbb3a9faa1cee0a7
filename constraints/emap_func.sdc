# CLOCKS
create_clock -name clk_core -period 714 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_ahb -period 2000 [get_ports clk_ahb]
set_clock_uncertainty -setup 60 [get_clocks clk_ahb]
set_clock_uncertainty -hold 8 [get_clocks clk_ahb]

# MODE
# Scan shift is off in the functional mode, so the scan muxes pass functional data and the
# clock gates follow their enables. emap_shift.sdc times the other value.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# The clocks come from the chip's tree, whose last stage is taken as a BUFx8. A BUFx2 could
# not drive the M7 net from the pin to the root within the 60 ps clock slew limit.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_core clk_ahb}]
set_load 10 [get_ports {hout_valid[*] hout_data[*] hout_cmd[*]}]
set_load 10 [get_ports core_ready]
set_load 10 [get_ports {scan_out[*]}]
set_load 5 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# DERATES
set ocv_derate 0.05
set_timing_derate -early -cell_delay [expr {1.0 - $ocv_derate}]
set_timing_derate -late -cell_delay [expr {1.0 + $ocv_derate}]
set_timing_derate -early -net_delay [expr {1.0 - $ocv_derate}]
set_timing_derate -late -net_delay [expr {1.0 + $ocv_derate}]

# The memories have a typical view only, so they carry twice the variation of the cells.
set memory_derate 0.10
set_timing_derate -early -cell_delay [expr {1.0 - $memory_derate}] [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay [expr {1.0 + $memory_derate}] [get_lib_cells */fakeram_256x128]

# LONG-LIFE OVERLAY
set overlay_file [file join [file dirname [file normalize [info script]]] .. build emap overlay emap_overlay.tcl]
source $overlay_file

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# HEADER IN
set core_outside [at_mean_arrival clk_core]
set header_in [get_ports {hin_valid[*] hin_data[*]}]
set_input_delay {*}$core_outside -max 285 $header_in
set_input_delay {*}$core_outside -min 0 $header_in

# The parser abuts on the west and samples core_ready as it samples its own inputs. We give
# it the split of the header-out budget, half the period on either side of the pin.
set_output_delay {*}$core_outside -max 355 [get_ports core_ready]
set_output_delay {*}$core_outside -min 0 [get_ports core_ready]

# HEADER OUT
set header_out [get_ports {hout_valid[*] hout_data[*] hout_cmd[*]}]
set_output_delay {*}$core_outside -max 355 $header_out
set_output_delay {*}$core_outside -min 0 $header_out

# AHB-LITE
set fabric_outside [at_mean_arrival clk_ahb]
set ahb_in [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_outside -max 900 $ahb_in
set_input_delay {*}$fabric_outside -min 0 $ahb_in
set_output_delay {*}$fabric_outside -max 900 $ahb_out
set_output_delay {*}$fabric_outside -min 0 $ahb_out

# SCAN PORTS
# Chains 0 to 14 shift on clk_core and chain 15 on clk_ahb. The delays are those of the
# shift mode, so that the ports are constrained in both files.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[15]}]

# The tester drives scan_in and strobes scan_out only while scan_en is high. The chains'
# first scan inputs keep their setup check in this mode, so the way from scan_in is held
# to the shift period, as in emap_shift.sdc, and only the paths to scan_out are left out.
set_max_delay -from [get_ports {scan_in[*]}] 10000
set_false_path -to [get_ports {scan_out[*]}]

# CORE RESET
# rst_core_n is asynchronous and only enters two-flop synchronisers, one in each domain, and
# each domain's reset acts two to three edges of its own clock after the pin changes. We bound
# the way from the pin to each synchroniser's first stage to one core period, so that the
# wire adds at most that to either domain's reset, and leave hold out because the release has
# no edge relation.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 714
set_false_path -hold -from [get_ports rst_core_n]

# CLOCK CROSSINGS
# The clocks are unrelated. Each crossing below is bounded without a hold check, and any
# other path between them stays timed as a synchronous one. Hold has no meaning
# between the unrelated clocks.

# The request enters the core through emap_sync. Only the way to the first stage is
# bounded, by one period of the capturing clock, well inside the two-flop wait.
set request_sync [get_pins {u_mailbox_core.u_request_sync.first_stage*/D}]
set_max_delay -ignore_clock_latency -from [get_clocks clk_ahb] -to $request_sync 714
set_false_path -hold -from [get_clocks clk_ahb] -to $request_sync

# The acknowledge and the status bits (core ready, reload) enter the fabric through
# emap_sync, bounded by one fabric period for the same reason.
set fabric_syncs [get_pins {u_mailbox_fabric.u_acknowledge_sync.first_stage*/D u_ahb_regs.u_status_sync.first_stage*/D}]
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to $fabric_syncs 2000
set_false_path -hold -from [get_clocks clk_core] -to $fabric_syncs

# The staging registers and the mailbox command are held from before the request rises
# until the acknowledge returns, and the core takes them only after the request has passed
# its two flops. One core period keeps them settled a full cycle before that.
set fabric_held [get_cells {u_ahb_regs.staging_data* u_mailbox_fabric.command*}]
set_max_delay -ignore_clock_latency -from $fabric_held -to [get_clocks clk_core] 714
set_false_path -hold -from $fabric_held -to [get_clocks clk_core]

# The core's answer is held from the acknowledge until the next request, and the fabric
# takes it only once the acknowledge has passed its two flops. One fabric period keeps it
# settled a full fabric cycle before that.
set core_held [get_cells {u_mailbox_core.answer*}]
set_max_delay -ignore_clock_latency -from $core_held -to [get_clocks clk_ahb] 2000
set_false_path -hold -from $core_held -to [get_clocks clk_ahb]
