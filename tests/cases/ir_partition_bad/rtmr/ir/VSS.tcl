set ::so::net "VSS"
set ::so::watts [list "u_config_regs.irq_n_reg" "2.01e-06" "u_rxport0" "0.0" "u_rxport1" "0.0" "u_rxport2" "0.0" "u_rxport3" "0.0"]
