# Connect a spare inverter to the core clock trunk, which the metal ECO must refuse
connect spare_ring_0 A clk
