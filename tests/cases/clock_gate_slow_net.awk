# -----------------------------------------------------------------------------
# clock_gate_slow_net.awk : SPEF copy with one clock gate's net slowed
# -----------------------------------------------------------------------------
# awk -f tests/cases/clock_gate_slow_net.awk GOOD.spef > DAMAGED.spef
# The first net into a clock gate's CLK pin gets eight times its resistance
# and capacitance. The names of the gates on it go to standard error.
BEGIN {
  factor = 8
}

# Name map
/^\*NAME_MAP/            { in_map = 1 }
in_map && /^\*[0-9]+ /   { name[$1] = $2 }
in_map && /^\*D_NET /    { in_map = 0 }

# Nets, held until their end
/^\*D_NET / {
  held = 0
  holding = 1
  net = $2
  gates = ""
}
holding {
  lines[++held] = $0
  if ($1 == "*I" && $2 ~ /:CLK$/ && $3 == "I" && $5 ~ /^ICG/) {
    split($2, pin, ":")
    gates = gates " " (pin[1] in name ? name[pin[1]] : pin[1])
  }
  if ($1 != "*END") {
    next
  }
  holding = 0
  damage = (gates != "" && !done)
  for (i = 1; i <= held; i++) {
    line = lines[i]
    if (damage) {
      count = split(line, field, " ")
      if (field[1] == "*D_NET") {
        section = ""
        field[3] *= factor
      } else if (field[1] == "*CAP" || field[1] == "*RES") {
        section = field[1]
      } else if (section != "" && field[1] ~ /^[0-9]+$/) {
        field[count] *= factor
      } else if (field[1] == "*END") {
        section = ""
      }
      line = field[1]
      for (j = 2; j <= count; j++) {
        line = line " " field[j]
      }
    }
    print line
  }
  if (damage) {
    done = 1
    gsub(/\\/, "", gates)
    print "slowed net " (net in name ? name[net] : net) ", gates" gates > "/dev/stderr"
  }
  next
}

{ print }
