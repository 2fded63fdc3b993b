/u_cell_gate (/,/);/s/\.enable\( *\)(.*),/.enable\1(1'b0),/
