# Flash port at the specification's figures, read after constraints/func.sdc
# for the levels from ECO 2 on. The release's own flow and sign-off keep the
# budgets of the locked limits, so that its database is rebuilt unchanged.

# Write data, address, commands and selects against WE# rising: tDS and tDH
set flash_outputs [get_ports {fl_io* fl_ce_n* fl_cle fl_ale fl_wp_n}]
set_output_delay -clock clk_flash_we -max 10.0 $flash_outputs
set_output_delay -clock clk_flash_we -min -5.0 $flash_outputs

# Read data against RE# falling: tREA, and held until the next fall
set flash_inputs [get_ports fl_io*]
set_input_delay -clock clk_flash_re -clock_fall -max 16.0 $flash_inputs
set_input_delay -clock clk_flash_re -clock_fall -min 0.0 $flash_inputs
