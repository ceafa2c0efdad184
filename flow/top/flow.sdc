create_clock -name clk -period 8.316 [get_ports clk]
create_clock -name axi_clk -period 16.632 [get_ports axi_clk]

# the chip's divider delivers axi_clk 0 to 0.5 ns after clk, so each check
# takes the end of that window that hurts it
set_clock_latency -source -early 0.0 [get_clocks axi_clk]
set_clock_latency -source -late 0.5 [get_clocks axi_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The tile's view times its inputs' hold from its own tree without OCV.
# Flat timing found the worst feeder-to-tile hold 0.066 ns below the view's
# at the fast corner (run top-signoff-12), so the flow repairs the tile
# inputs with 0.07 ns more hold uncertainty than sign-off's.
set_clock_uncertainty -setup 0.25 [get_pins u_tile*/clk]
set_clock_uncertainty -hold 0.12 [get_pins u_tile*/clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test_mode only selects the reset bypass and is static in every mode, so the
# flow times the functional reset paths
set_case_analysis 0 [get_ports test_mode]

# scan_en is left free, so that placement and repair see the functional and the
# shift paths in one pass. The flow reads a copy of this file from its results
# folder, so the port file is found by variable.
source [file join $::env(TOP_FLOW_DIR) ports.sdc]

# scan_en changes only between shift and capture, under the 40 ns test
# clocks, so its paths get four core periods in the flow and keep their
# hold check at the launch edge
set_multicycle_path -setup -end 4 -from [get_ports scan_en]
set_multicycle_path -hold -end 3 -from [get_ports scan_en]
