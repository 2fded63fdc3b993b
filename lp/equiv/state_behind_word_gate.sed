/STATE MACHINE/,/always_ff/s/posedge clk /posedge word_clk /
