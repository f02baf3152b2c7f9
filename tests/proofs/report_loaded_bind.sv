bind mxu_host_status report_loaded_check u_report_loaded_check (.*);
