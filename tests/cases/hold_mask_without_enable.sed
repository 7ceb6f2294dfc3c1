# -----------------------------------------------------------------------------
# hold_mask_without_enable.sed : hold mask that ignores hold_enable
# -----------------------------------------------------------------------------
# Every radio link failure then masks the boundary of its own strobe, and a
# set hold masks the following ones, with the hold disabled.
s/^  assign hold_mask = hold_enable && (\(.*\));$/  assign hold_mask = \1;/
