# -----------------------------------------------------------------------------
# hold_kept_without_enable.sed : set hold kept with the enable low
# -----------------------------------------------------------------------------
# Only a failure with the enable high sets the hold, so from reset the damage
# is never seen. A hold that is already set masks every boundary until a
# release, with the enable low.
s/^  assign hold_mask = hold_enable && (link_failure || (failure_hold && !hold_release));$/  assign hold_mask = (hold_enable \&\& link_failure) || (failure_hold \&\& !hold_release);/
