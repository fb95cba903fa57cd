s/^      status_end <= rst_q && sync_req;/      status_end <= rst_q \&\& (sync_req || sync_q);/
