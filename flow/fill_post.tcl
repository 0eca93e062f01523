# After fill

# Tie the supply pins of every cell added since the floorplan
global_connect
