# -----------------------------------------------------------------------------
# damaged_lp_ring_node.sed : ring node changed in the gated copy
# -----------------------------------------------------------------------------
# A patch that also touched the ring node would leave survivor 107 without a
# proof, so its file must no longer compare equal.
s/^  assign reply_word = (reply == REPLY_ID) ? BLOCK_ID : result_data;$/  assign reply_word = result_data;/
