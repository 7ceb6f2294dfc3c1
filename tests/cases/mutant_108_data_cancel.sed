# -----------------------------------------------------------------------------
# mutant_108_data_cancel.sed : data stage no longer cancels aborted grids
# -----------------------------------------------------------------------------
s/^      valid_input            <= valid_data \&\& !drop_data;$/      valid_input            <= valid_data;/
