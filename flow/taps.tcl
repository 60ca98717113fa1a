# Well taps

# Rows stop 2 um short of the SRAMs, and taps stand 14 um apart so that
# every cell lies within 15 um of one along each well.
tapcell \
  -distance 14 \
  -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x 2 \
  -halo_width_y 2
