# Slow-corner setup timing of the synthesized active-set unit, unplaced, after fanout repair
set out $::env(OUT_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell

read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $out/emu_aset.v
link_design emu_aset

create_clock -name clk -period 8.47 [get_ports clk]
create_clock -name clk_w -period 8.47 [get_ports clk_w]
create_clock -name clk_mac -period 8.47 [get_ports clk_mac]
create_clock -name clk_vec -period 8.47 [get_ports clk_vec]
set_clock_uncertainty -setup 0.25 [all_clocks]

# Cells as the flow counts them, without the mapper's buffers
remove_buffers
set cells [get_cells *]
set flops [all_registers -cells]
set area 0.0
foreach cell $cells {
  set area [expr {$area + [get_property [get_property $cell liberty_cell] area]}]
}
puts "cells [llength $cells] flops [llength $flops] area [format %.0f $area] um2"

# Ideal wires. Fanout and slew are repaired so that the paths are the logic's own.
set_max_fanout 8 [current_design]
repair_design -pre_placement -buffer_gain 4

report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {fanout} -digits 3 > $out/paths.txt
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10000 -endpoint_path_count 1 -format end > $out/endpoints.txt
