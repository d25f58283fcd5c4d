# Draws the first strap of the VDD pin on M6. The hold space marks the
# first strap as changed.
/^    - VDD + NET VDD /,/ ;$/ {
  /+ LAYER M7 / {
    x
    /changed/ {
      x
      b
    }
    s/.*/changed/
    x
    s/+ LAYER M7 /+ LAYER M6 /
  }
}
