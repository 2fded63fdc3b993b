# Registers whose next state revision 2 changes, from the RTL patch
register u_core.u_regs.reg_rdata[1]
register u_core.u_tap.dr_shift[28]
register u_core.u_tap.dr_shift[29]
register u_core.u_tx_port.tx_data_q[4]
register u_core.u_tx_port.tx_data_q[5]
register u_core.u_tx_port.tx_data_q[6]
register u_core.u_unwrap.res_usable
