# Changed points of tile selection on the ring

# Registers whose next state the patch changes
register u_regs.ring_tail_q*
register u_regs.request_q

# Node 4's read data, which gains TILE and SELECT
register u_regs.u_node.dout_q*
register u_regs.u_node.read_low_q*

# Block pins whose driver the patch changes: the first partition on the ring now takes the head's multiplexer
pin u_part_sw/ring_din*

# Scan flops of the top's ring logic, on the G2 ring clock, that the new registers are stitched in front of
scan_before u_regs.ring_in_q*
scan_before u_regs.u_node.*
