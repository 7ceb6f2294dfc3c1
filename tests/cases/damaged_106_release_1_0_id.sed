# -----------------------------------------------------------------------------
# damaged_106_release_1_0_id.sed : mutant 106 answering release 1.0's block ID
# -----------------------------------------------------------------------------
# The literal equals BLOCK_ID of release 1.0's package and not that of 1.1,
# so this copy differs only where the proof reads release 1.1's package. An
# identification read then returns another reply word, and the proof on the
# gated copy must be refuted.
s/^      input_position <= '0;$/      input_position <= 3'd1;/
s/^  assign reply_word = (reply == REPLY_ID) ? BLOCK_ID : result_data;$/  assign reply_word = (reply == REPLY_ID) ? 32'h524C_4D01 : result_data;/
