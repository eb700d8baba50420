# Cells added by this step take the grid's global connection rules.
global_connect
