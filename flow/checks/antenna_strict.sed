# ------------------------------------------------------------
# antenna_strict.sed   kit antenna deck, driver on own metal only
# ------------------------------------------------------------

# The kit's deck lets any diffusion on the whole net lift the limit to
# the diode rule's. Here the flag is dropped, and each layer's ratio is
# taken as zero once the net up to that layer reaches a diffusion.
s/area(d) > 0.16 ? 1 : 0/0/
s/{ var =>/{ "d" => diode, var =>/
s/area(#{var})/area(d) > 0.16 ? 0 : &/
