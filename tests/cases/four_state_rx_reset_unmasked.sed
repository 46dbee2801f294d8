# Known fault for the four-state check: the top's copy of rx_rst_n is not held inactive in scan mode
s/assign rx_running_reset_n = rx_reset_copy_n | scan_mode;/assign rx_running_reset_n = rx_reset_copy_n;/
