# Lane modules stay whole, because flattening would merge the two lanes' equal
# pipeline registers into one flop that serves both halves of the die.
setattr -mod -set keep_hierarchy 1 *skc_row_select* *skc_spectral_mac* *skc_crossbar* *skc_spatial_mac*
# The kernel banks' readback copies stay whole, since merging equal registers
# would fold each copy back into its bank's read register.
setattr -mod -set keep_hierarchy 1 *skc_kernel_copy*
