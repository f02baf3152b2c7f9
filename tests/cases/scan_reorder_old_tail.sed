s/^    if {\[\$inner getNet\] eq \$output} {$/    if {1} {/
