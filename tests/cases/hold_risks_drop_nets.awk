# -----------------------------------------------------------------------------
# hold_risks_drop_nets.awk : SPEF copy with every hundredth net dropped
# -----------------------------------------------------------------------------
# awk -f tests/cases/hold_risks_drop_nets.awk GOOD.spef > DAMAGED.spef
/^\*D_NET / { count++; dropping = (count % 100 == 0) }
!dropping   { print }
/^\*END/    { dropping = 0 }
