s/^    \.exch_end    (status_end),/    .exch_end    (sync_req),/
