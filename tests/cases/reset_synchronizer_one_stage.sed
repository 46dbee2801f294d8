# Known fault: the reset is released from the first stage, one edge after its input
s/^  assign reset_out_n = stage_second | scan_mode;/  assign reset_out_n = stage_first | scan_mode;/
