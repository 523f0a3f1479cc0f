# Rows

# Cut the rows 40 um around every macro, which keeps standard cells out of the halo
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Place the read-data registers on the rows that remain beside each pin edge.
# Before the cut they would pin whole rows across the macros.
source $::env(FLOW_SCRIPTS)/read_registers.tcl
