# the setup budget of the fault output
/^set_output_delay .* -max .*\[get_ports {fault}\]$/d
