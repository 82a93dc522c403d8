# CONFIGURATION COPIES
# The registers of the pending and second copies, whose fan-in cones are taken
# from the new netlist. pend_open is gone from the RTL.
u_ctrl.pend_valid
u_ctrl.pend_kc
u_ctrl.pend_seq
u_ctrl.next_valid
u_ctrl.next_kc
u_ctrl.pend_open
