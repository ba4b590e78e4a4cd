# Rows: cut under the SRAMs, and dropped where narrower than the strap pitch

# A row segment under 60 um can miss the TopMetal1 straps of one net, which
# are 50 um apart and 8 um wide, as in the channels between the lane banks.
# The SRAMs' n-well reaches 0.225 um below their edge, and a row's n-well
# 0.39 um above its top, so a row must end 2.4 um from a macro to keep the
# 1.8 um between wells of different nets (NW.b1). Run signoff-1 left 2.1 um
# under the upper lane banks, so the halo is 3 um.
cut_rows -row_min_width 60 -halo_width_x 2 -halo_width_y 3
