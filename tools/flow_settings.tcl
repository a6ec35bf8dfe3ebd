# Settings of the placer and router's own, kept in the database from the floorplan on

# Repair would also buffer nets against crosstalk from their neighbours,
# which no limit of this block asks for and which crowds the channels
set_signoff_parts -noise_cures 0
