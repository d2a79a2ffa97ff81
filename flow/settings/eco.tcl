# ECO ON THE SIGN-OFF'S EXTRACTION
# After the repair, hold is read again on the sign-off's kind of extraction
# at the fast corner, which read a bank register 10.5 ps worse than the
# flow's own. A register input under the margin (ps) gets a delay cell in
# front of it if its setup slack at the slow corner is at least the reserve
# (ps), more than the cell's delay there. Output ports keep their budgets'
# own timing and are left to the sign-off.
set eco_hold_margin 4
set eco_hold_cell HB1xp67_ASAP7_75t_L
set eco_setup_reserve 40
