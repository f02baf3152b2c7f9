# the load port's ready as first delivered: the register alone, which the core reset clears only at the first edge
# that it holds, so a beat offered there is taken and then dropped with the buffer's entries
s/^  assign ld_ready = ready & core_rst_n;$/  assign ld_ready = ready;/
