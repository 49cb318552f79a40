# ingress, egress and register port back on the synchronizer outputs
/^  rsu_ingress u_ingress (/,/^  );/s/(spine_rst_n)/(core_sync_rst_n)/
/^  rsu_egress u_egress (/,/^  );/s/(spine_rst_n)/(core_sync_rst_n)/
/^  rsu_reg_port u_reg_port (/,/^  );/s/(port_rst_n)/(reg_sync_rst_n)/
