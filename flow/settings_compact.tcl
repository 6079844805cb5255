# Compact derivative: the released design in an outline of at most 30,000 um2, 1.3 high for 1 wide

# floorplan
# 151.902 x 197.370 um is the largest whole number of sites and rows inside the margin that keeps
# the area under 30,000 um2 and the aspect within 1.29 to 1.31 (29,981 um2, 1.2993).
set die_size {151.902 197.370}
