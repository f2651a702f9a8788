# Routing tracks

# Put the lower layers on the cells' pin grid
#
# The technology LEF's pitches miss the grid of the cells' pins, which slows pin access. Tracks at
# 0.48 um across and 0.42 um up match the site width and a ninth of the row height.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Keep the top metals at their own pitch
make_tracks TopMetal1
make_tracks TopMetal2
