# the start acceptance without its reset term, so the pass's copy loads at the first edge of a fabric reset
s/^  assign accept = request_seen & ~acknowledge & start_ready & core_handshake_rst_n;$/  assign accept = request_seen \& ~acknowledge \& start_ready;/
