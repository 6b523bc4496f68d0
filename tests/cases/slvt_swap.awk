#==============================================================================
# slvt_swap.awk  Layout copy with half the LVT cells made SLVT
#==============================================================================

# Usage: awk -f slvt_swap.awk DEF
# Every second LVT component takes the SLVT master of the same cell, which
# has the same footprint, so the copy stays legal.

/^COMPONENTS / {
  inside = 1
}

/^END COMPONENTS/ {
  inside = 0
}

inside && $1 == "-" && $3 ~ /_ASAP7_75t_L$/ && (lvt++ % 2) == 0 {
  sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ")
  swapped++
}

{
  print
}

END {
  if (swapped == 0) {
    print "slvt_swap.awk: no LVT component found" > "/dev/stderr"
    exit 1
  }
}
