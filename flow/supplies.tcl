# ==============================================================================
# supplies.tcl
# Supply pins of cells added after the grid
# ==============================================================================

# Buffers from placement repair come without supply connections, so the
# global connection rules kept in the database are applied again.
global_connect
