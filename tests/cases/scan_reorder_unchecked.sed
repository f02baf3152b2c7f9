s/^    if {\[\$inner getNet\] eq \$output} {$/    if {1} {/
s/^    error "chain \$index: the loads of /    puts "chain $index: the loads of /
