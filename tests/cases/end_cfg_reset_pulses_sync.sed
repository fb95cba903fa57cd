/agu_sync_merge u_sync (/,/\.core_rst_n/s/(core_sync_rst_n)/(core_sync_rst_n \&\& cfg_seen_rst_n)/
