# the status crossing slowed past the specification's 12 fabric cycles, its request synchronizer two fabric stages
# longer and its acknowledge synchronizer five core stages longer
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
/^  mxu_sync u_status_request_sync ($/,/^  );$/c\
  logic [2:0] request_stages;\
\
  always_ff @(posedge fab_clk) begin\
    if (!fab_handshake_rst_n) begin\
      {status_request_seen, request_stages} <= '0;\
    end else begin\
      {status_request_seen, request_stages} <= {request_stages, status_request};\
    end\
  end
