# Prepared input for the height-tap step: the hgt_clk output pad is the kit's
# 4 mA cell instead of the 30 mA one of the hgt_data pads. Into the 8 pF board
# load it delays hgt_clk by far more than any choice of tap masters can take
# back, so the window's hold side stays short whatever the step chooses. The
# two cells share their outline and pins, so no wire changes.
#   FAULT_ODB     routed database ahead of the tap step
#   FAULT_OUTPUT  prepared database

read_db $::env(FAULT_ODB)

set pad [[ord::get_db_block] findInst u_pad_e_hgt_clk]
if { $pad eq "NULL" } {
  error "weak pad: u_pad_e_hgt_clk not found"
}
set weak [[ord::get_db] findMaster sg13g2_IOPadOut4mA]
if { ![$pad swapMaster $weak] } {
  error "weak pad: cannot swap u_pad_e_hgt_clk to sg13g2_IOPadOut4mA"
}
puts "weak pad: u_pad_e_hgt_clk is now [[$pad getMaster] getName]"

write_db $::env(FAULT_OUTPUT)
