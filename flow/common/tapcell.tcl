# Row cutting around macros

# Remove rows under each macro and its halo, which is the keep-out for cells
# (the kit needs no tap or end cap cells)
cut_rows -halo_width_x $::env(PCE_MACRO_HALO) -halo_width_y $::env(PCE_MACRO_HALO)
