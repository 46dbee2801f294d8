# Known fault: the write side ignores the read pointer and writes over unread entries
s/^  assign write_full = read_gray_at_write == write_opposite_gray;/  assign write_full = 1'b0;/
