# Halos around the macros

# Cut the rows 40 um around every macro, so that legal placement leaves every halo empty and the
# passages between banks stay free for routing. The kit needs no tap cells.
cut_rows -halo_width_x 40 -halo_width_y 40
