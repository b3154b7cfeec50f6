# Rows end 2 um from every macro, which keeps the macros' pin edges free for their wires.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
