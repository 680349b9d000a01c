# ----------------------------------------------------------------------------
# image.tcl
# Picture of a placed level
# ----------------------------------------------------------------------------

read_db $::env(IMAGE_DB)

# Cells, macros and pins, without the supply rails and straps
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
