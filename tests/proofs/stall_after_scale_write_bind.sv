bind mxu stall_after_scale_write u_stall_after_scale_write (.*);
