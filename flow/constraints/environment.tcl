# On-chip variation, drivers and loads, common to every mode

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The timing models are written without the input driver, because
# write_timing_model would fold its delay into every input arc and the chip
# times its own drivers.
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
}
set_load 0.015 [all_outputs]
