# out-of-context targets, a third above the operating frequencies
# (core 93.75 MHz, receive and transmit 125 MHz)
create_clock -period 8.0 -name clock_core [get_ports clock_core]
create_clock -period 6.0 -name rgmii_rx_clock [get_ports rgmii_rx_clock]
create_clock -period 6.0 -name clock_tx [get_ports clock_tx]
create_clock -period 6.0 -name clock_tx90 [get_ports clock_tx90]
