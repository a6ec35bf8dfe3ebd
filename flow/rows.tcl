# Rows under the memories

# The halos are placement blockages made with the macro block, so the rows
# are cut at the macro outlines and stay whole in the column gap. The 1 um
# above and below keeps the rails off the memories' edges.
cut_rows -halo_width_x 0 -halo_width_y 1
