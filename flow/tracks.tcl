# The kit's cells sit on a 0.48 um grid in x and 0.42 um in y, so every
# routing layer up to Metal5 gets tracks on both.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
# TopMetal1's pitch in the technology LEF (2.28 um) is less than its
# width and spacing (1.64 um each), so signals on neighbouring tracks
# broke the spacing rule by the hundreds: its tracks take both.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
