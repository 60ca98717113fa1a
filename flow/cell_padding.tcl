# Cell padding

# Keep a site free on each side of conb_1, which breaks npc.2 when it abuts
# some cells (o21ai_0, and3_1).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
