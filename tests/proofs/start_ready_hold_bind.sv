bind mxu_seq start_ready_hold u_start_ready_hold (.*);
