# Known fault for the scan shift: the partition's chains 0 and 1 end on each other's scan output
s/scan_out\[0\]/scan_out@swap/g
s/scan_out\[1\]/scan_out[0]/g
s/scan_out@swap/scan_out[1]/g
