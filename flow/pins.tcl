# PIN SIDES
# Characters and the core clock enter on the west edge, the capture stream and the trigger
# leave on the east edge, APB is on the north edge and the test ports on the south edge.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($units)}]
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $units}]

set_io_pin_constraint -region left:* -pin_names {rst_core_n frl_data[*] frl_valid[*]}
set_io_pin_constraint -region top:* -pin_names {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr}
set_io_pin_constraint -region bottom:* -pin_names {scan_clk test_mode scan_en scan_in[*] scan_out[*]}

# The capture and trigger pins gather on the middle 40% of the east edge, so that
# cap_tready reaches the capture registers without spanning the whole channel.
set east_low [format %.2f [expr {$die_middle_y - 0.2 * $die_height}]]
set east_high [format %.2f [expr {$die_middle_y + 0.2 * $die_height}]]
set_io_pin_constraint -region right:$east_low-$east_high \
  -pin_names {cap_tdata[*] cap_tvalid cap_tready cap_tlast cap_tid trig_out trig_phase[*]}

# CORE CLOCK
# clk_core enters at mid-height of the west edge, facing the clock root at the die centre.
# The pin is drawn along the horizontal M4 track, as the placer draws the other west pins;
# drawn across it, the router found no access point (DRT-0074).
place_pin -pin_name clk_core -layer M4 -location [list 0 $die_middle_y] -pin_size {0.084 0.024} -force_to_die_boundary
