# Rows under the memories

# The halos are placement blockages made with the macro block, so the rows
# are cut close to the macro outlines. The cut keeps the rails and the cells'
# Metal1 clear of the memories' own Metal1, and the cells' wells (fill too)
# clear of the memories' wells and buried layer.
cut_rows -halo_width_x $::env(MACRO_ROW_CUT) -halo_width_y $::env(MACRO_ROW_CUT)
