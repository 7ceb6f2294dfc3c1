# -----------------------------------------------------------------------------
# floorplan_grown.awk : a floorplan DEF whose netlist has grown by 5%
# -----------------------------------------------------------------------------
# Every twentieth component is listed twice, under a new name, so that the
# starting utilization read from it rises by about two points.
/^COMPONENTS / { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
{ print }
inside && /^ *- / {
  count++
  if (count % 20 == 0) {
    line = $0
    sub(/- [^ ]+/, "- " $2 "_grown", line)
    print line
  }
}
