# The first pin of the exception list taken out
0,/^  u_.*\/D$/{/^  u_.*\/D$/d}
