# Registers on the cones that revision 2 changes, searched for merged copies
u_core.u_unwrap.res_usable
u_core.u_unwrap.decide_slip
u_core.u_unwrap.decide_restart
u_core.u_tracker.count
u_core.u_select.position
u_core.u_select.sending
u_core.u_select.select_busy
u_core.u_select.header_restart
u_core.u_select.header_gap
u_core.u_tx_port
u_core.u_regs.reg_rdata
u_core.u_spi_slave.reg_rd
u_core.u_spi_slave.reg_addr
u_core.u_tap.dr_shift
u_core.u_tap.ir
u_core.u_tap.state
