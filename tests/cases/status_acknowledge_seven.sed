# the status acknowledge synchronizer seven flops long, five more than the specification's 12 fabric cycles
# of status latency allow
/^  mxu_sync u_status_acknowledge_sync ($/,/^  );$/c\
  logic [5:0] acknowledge_stages;\
\
  always_ff @(posedge core_clk) begin\
    if (!core_handshake_rst_n) begin\
      {status_acknowledge_seen, acknowledge_stages} <= '0;\
    end else begin\
      {status_acknowledge_seen, acknowledge_stages} <= {acknowledge_stages, status_acknowledge};\
    end\
  end
