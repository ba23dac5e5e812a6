# Cells added by this step join the supply nets at once.
global_connect
