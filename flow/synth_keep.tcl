# Stall copies kept apart

# Split the copy registers into single flops and keep each one, because a keep on the signal alone lets
# synthesis merge flops with equal inputs.
simplemap w:*tile_miss_copy* w:*almost_full_copy* %u %ci1:+\[Q\] t:\$*dff* %i
setattr -set keep 1 w:*tile_miss_copy* w:*almost_full_copy* %u %ci1:+\[Q\] t:\$_*DFF* %i
