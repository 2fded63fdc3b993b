# Revision 2 on the spare cells of release 1.1.
#
# gate NAME CELL GROUP PIN=SOURCE ...  a spare of that kind in that group
# load INSTANCE/PIN SOURCE             moves a register input to a new net
#
# A source is pin:INSTANCE/PIN (the net on that pin in release 1.1, where a
# register is named without its $ suffix), net:NAME, gate:NAME (the output of
# a gate above) or tie (the input stays on its group's tie net).

# TRACKER REFERENCE
# res_usable also needs the cell not to have slipped; at a slip its old D is
# replaced by the tie of the multiplexer's A0.
gate slip_free      nor2  15  A=pin:u_core.u_unwrap.decide_slip_down/Q B=pin:u_core.u_unwrap.decide_slip_up/Q
gate usable_next    mux2  15  A0=tie A1=pin:u_core.u_unwrap.res_usable/D S=gate:slip_free
load u_core.u_unwrap.res_usable/D gate:usable_next

# PACKET BYTE 2
# _22603_ is low at position 2 and _03424_ low where the output registers
# load a valid byte; their NOR selects the reference count at byte 2, where
# bits 6 to 4 were 0.
gate count_byte     nor2  11  A=net:_22603_ B=net:_03424_
gate count_bit4     mux2  11  A0=pin:u_core.u_tx_port.tx_data_q[4]/D A1=pin:u_core.u_tracker.count[0]/Q S=gate:count_byte
gate count_bit5     mux2  17  A0=pin:u_core.u_tx_port.tx_data_q[5]/D A1=pin:u_core.u_tracker.count[1]/Q S=gate:count_byte
gate count_bit6     mux2  23  A0=pin:u_core.u_tx_port.tx_data_q[6]/D A1=pin:u_core.u_tracker.count[2]/Q S=gate:count_byte
load u_core.u_tx_port.tx_data_q[4]/D gate:count_bit4
load u_core.u_tx_port.tx_data_q[5]/D gate:count_bit5
load u_core.u_tx_port.tx_data_q[6]/D gate:count_bit6

# REVISION REGISTER
# _02714_ is high for addresses 0x00 to 0x0F and _02798_ low where the low
# nibble is 0xA. A read there sets bit 1 of the read data.
gate revision_read  nand2 20  A=pin:u_core.u_spi_slave.reg_rd/Q B=net:_02714_
gate revision_hit   nor2  20  A=net:_02798_ B=gate:revision_read
gate revision_low   nor2  20  A=pin:u_core.u_regs.reg_rdata[1]/D B=gate:revision_hit
gate revision_bit1  inv   20  A=gate:revision_low
load u_core.u_regs.reg_rdata[1]/D gate:revision_bit1

# IDCODE VERSION
# _23998_ is low while IDCODE is the instruction and _13103_ low in
# Capture-DR. Bit 28 now captures 0 and bit 29 captures 1.
gate idcode_capture nor2  31  A=net:_23998_ B=net:_13103_
gate idcode_bit28   nor2  31  A=net:_24133_ B=gate:idcode_capture
gate idcode_bit29   o21ai 31  A1=net:_23998_ A2=net:_13103_ B1=net:_24135_
load u_core.u_tap.dr_shift[28]/D gate:idcode_bit28
load u_core.u_tap.dr_shift[29]/D gate:idcode_bit29
