# Rehearsal: capture the overrun status bit (frame bit 32) inverted
# The inverter is the first cell of the spare cluster beside the ring. Its input leaves its tie for the
# net on the status copy's data pin, and its output drives that pin.
connect spare_ring_0 A u_ring.ring_status[0]$_DFFE_PN0P_/D
connect spare_ring_0 Y eco_overrun_inverted
connect u_ring.ring_status[0]$_DFFE_PN0P_ D eco_overrun_inverted
