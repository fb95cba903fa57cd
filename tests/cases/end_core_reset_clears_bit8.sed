/agu_axi_slave u_axi (/,/\.cfg_rst_n/s/(cfg_domain_rst_n)/(cfg_domain_rst_n \&\& core_sync_rst_n)/
