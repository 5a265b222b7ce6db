# The partition keeps its default DESKEW_UI, and the netlist readers of the
# later stages take no parameters on a hard block, so its instances carry none.
setparam -unset DESKEW_UI -unset SLIP_WIDTH t:rdp_pc
