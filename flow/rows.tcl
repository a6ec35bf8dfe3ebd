# Rows under the memories

# The halos are placement blockages made with the macro block, so the rows
# are cut close to the macro outlines and stay whole in the column gap. The
# 1 um all round keeps the rails and the cells' Metal1 clear of the
# memories' own Metal1.
cut_rows -halo_width_x 1 -halo_width_y 1
