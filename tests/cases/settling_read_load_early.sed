# Known fault for the settling simulation: the read side of every elastic buffer loads its pointer in the first
# cycle in which the write side is seen open and stopped, without the cycle that lets the pointer's bits settle
s/read_settled <= !running_at_read;/read_settled <= !1'b0;/
