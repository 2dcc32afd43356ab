# Every scan port buffer lies beside its pin on the final database (flow/settings.tcl, scan_port_reach).
source flow/settings.tcl
read_db [setting SCAN_PORT_DB $build_dir/6_final.odb]
source flow/scan.tcl
check_scan_port_buffers $scan_port_reach
