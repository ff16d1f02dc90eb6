# ------------------------------------------------------------
# views_lef_pin_missing.sed   top abstract without pin fmt_ready
# ------------------------------------------------------------

/^  PIN fmt_ready$/,/^  END fmt_ready$/d
