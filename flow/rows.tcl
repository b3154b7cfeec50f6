# Rows end 2 um from the sides of every macro, which keeps the macros' pin edges free for
# their wires, and 3 um above and below it: with 2 um the n-well of the first row came within
# 1.8 um of the macro's own n-well on another net (rule NW.b1).
cut_rows -halo_width_x 2.0 -halo_width_y 3.0
