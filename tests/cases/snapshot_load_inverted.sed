# the status snapshot loads while the request is high and in reset, and holds only while the handshake is idle
s/^  assign snapshot_load = idle & core_handshake_rst_n;$/  assign snapshot_load = ~(idle \& core_handshake_rst_n);/
