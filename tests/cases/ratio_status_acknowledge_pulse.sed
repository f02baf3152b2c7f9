# the core side synchronizes the fabric copy's one-cycle enable instead of the held acknowledge
/^  mxu_sync u_status_acknowledge_sync ($/,/^  );$/s/^    \.d     (status_acknowledge),$/    .d     (copy_load),/
