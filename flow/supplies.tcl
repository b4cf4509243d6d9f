# Cells that repair added since the power grid join the supplies.
global_connect
