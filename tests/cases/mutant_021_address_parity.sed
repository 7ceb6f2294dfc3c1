# -----------------------------------------------------------------------------
# mutant_021_address_parity.sed : address stage cancels on the abort alone
# -----------------------------------------------------------------------------
s/^  assign drop_address = cancelled(tag_address.group, tag_address.parity, abort, grid_parity);$/  assign drop_address = abort[tag_address.group];/
