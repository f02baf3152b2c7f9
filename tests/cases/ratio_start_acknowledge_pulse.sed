# the fabric side synchronizes the one-cycle accept instead of the held acknowledge
/^  mxu_sync u_acknowledge_sync ($/,/^  );$/s/^    \.d     (acknowledge),$/    .d     (accept),/
