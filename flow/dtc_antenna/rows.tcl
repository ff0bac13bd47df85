# ROWS
# The kit has no tap cells. Rows stop one row short of the RAMs above and below
# and 2.88 um beside them, clear of their Metal1 and Metal2 obstructions.
cut_rows -halo_width_x 2.88 -halo_width_y 3.78
